plugin -i slang
read_verilog -sv -lib cells.v
read_slang --top lane_harness -G PAIR=0 cdeq_pkg.sv bin_table.sv pass_sequencer.sv twiddle_rom.sv factor_stage.sv booth_encoder.sv booth_rows.sv carry_save_adder.sv prefix_adder.sv partial_product_tree.sv product_compressor.sv product_adder.sv shift_saturate.sv butterfly.sv clock_gate.sv lane_harness.sv
prep -top lane_harness
flatten
chformal -remove
memory_map
opt_clean
dffunmap
setundef -zero -undriven -init
write_json lane.json
