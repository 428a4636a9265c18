# Synthesized netlist

write_verilog $::env(RESULTS_DIR)/1_synth.v
