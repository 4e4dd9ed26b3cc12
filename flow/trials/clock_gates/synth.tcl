# TRIAL: SYNTHESIS WITH CLOCK GATES (not part of the flow; see runs/release1_1.rst, trial exp_cg)
# The stock script maps the flops with dfflibmap. Just ahead of it, clockgate gives each set of at least
# CLOCK_GATE_MIN_FLOPS flops that share a clock and a load enable one ICGx1_ASAP7_75t_L on their clock, and takes
# the enable multiplexer off the flops. It ties the gate's SE pin low; scan_enable_gates.tcl connects it to scan_en.
# Used as SYNTH_SCRIPT (config.mk in this folder).
proc dfflibmap {args} {
  yosys clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}
source $::env(SCRIPTS_DIR)/synth.tcl
