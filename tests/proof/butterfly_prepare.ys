plugin -i slang
read_verilog -sv -lib cells.v
read_slang --top butterfly_miter -G TAKES_PRODUCT=1 design.sv reference.sv butterfly_miter.sv
prep -top butterfly_miter
flatten
chformal -remove
memory_map
opt_clean
dffunmap

# The data registers have no reset, so the outputs can only match from a
# common start: both copies begin with every register at zero.
setundef -zero -undriven -init
write_json miter.json
