# TRIAL: settings of the clock-gate trial exp_cg, added after the SYNTHESIS section of flow/config.mk.
# An enable group of fewer than 8 flops keeps its multiplexers: one gate and its branch of the tree cost about
# as much clock power as a few flops.
export SYNTH_SCRIPT = $(FLOW_DIR)/trials/clock_gates/synth.tcl
export CLOCK_GATE_MIN_FLOPS = 8
