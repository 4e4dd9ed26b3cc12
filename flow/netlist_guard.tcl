# FUNCTION GUARD
# Procedures of the netlist namespace (flow/netlist.tcl, which must be read first) that check an edit of the scan
# chains against the function: the edit must leave every functional pin with the source that it had.
namespace eval netlist {
  # FUNCTION GUARD
  # The source of every input pin, traced back through buffers and inverters, but for the scan flops' SI pins, the
  # scan output buffers and the buffers themselves (which an edit may remove). An edit of the scan chains
  # compares this before and after, so that no functional pin changes its source.
  proc pin_sources {block} {
    set sources {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match scan_port_buf_scan_out* [$inst getName]] || [regexp {^BUF} $master]} {
        continue
      }
      foreach iterm [signal_iterms $inst input] {
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan $inst]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        set driver [source $net]
        set name ""
        if {$driver ne ""} {
          set name [expr {[string match "*dbBTerm*" $driver] ? [$driver getName] : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
        }
        dict set sources "[$inst getName]/[[$iterm getMTerm] getName]" $name
      }
    }
    return $sources
  }

  proc check_sources {before after what} {
    set moved 0
    dict for {pin source} $before {
      set now [expr {[dict exists $after $pin] ? [dict get $after $pin] : "nothing"}]
      if {$now ne $source} {
        utl::warn FLW 65 "$pin was driven by $source and is now driven by $now."
        incr moved
      }
    }
    if {$moved} {
      utl::error FLW 66 "$what changed the source of $moved functional pins."
    }
  }
}
