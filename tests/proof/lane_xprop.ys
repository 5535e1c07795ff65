read_json lane_enables.json
hierarchy -top lane_harness
techmap
opt -fast -nosdff -nodffe
dffunmap
opt_clean

# Out-of-range selects of the RTL read 0, so that only the replacement
# controls are unknown. They become x, which xprop follows to the results.
setundef -zero
delete -port w:other_*
setundef -undriven -undef
xprop -split-ports -assume-def-inputs
setundef -zero -init
opt -fast
opt_clean
write_rtlil lane_x.il
