# The macros, clock gate cells and butterflies are cut to ports that both
# designs share: left as cells under -ignore-unknown-cells, equiv_simple
# proved the read data of two banks equal. The butterflies, whose files the
# script holds to the reference's, would take minutes of SAT in full.
read_slang --ignore-assertions --top fakeregfile_128x64 --top fakeram_256x128 --top ICGx1_ASAP7_75t_R --top butterfly -f boxes.f
blackbox fakeregfile_128x64 fakeram_256x128 ICGx1_ASAP7_75t_R butterfly
read_slang --ignore-assertions --top cdeq_engine -f reference_engine.f --blackboxed-module fakeregfile_128x64 --blackboxed-module fakeram_256x128 --blackboxed-module ICGx1_ASAP7_75t_R --blackboxed-module butterfly
hierarchy -top cdeq_engine
tee -q -o engine_boxes.txt select -count t:fakeregfile_128x64 t:fakeram_256x128 %u t:ICGx1_ASAP7_75t_R %u t:butterfly %u
expose -evert t:fakeregfile_128x64 t:fakeram_256x128 %u t:ICGx1_ASAP7_75t_R %u t:butterfly %u

# the release's selects drive nothing in its cdeq_engine, so they are kept by hand
setattr -set keep 1 w:pass_sequencer.write_half w:pass_sequencer.compute_read_half w:pass_sequencer.drain_read_half w:pass_sequencer.drain_port_half
memory
design -stash reference

read_slang --ignore-assertions --top fakeregfile_128x64 --top fakeram_256x128 --top ICGx1_ASAP7_75t_R --top butterfly -f boxes.f
blackbox fakeregfile_128x64 fakeram_256x128 ICGx1_ASAP7_75t_R butterfly
read_slang --ignore-assertions --top cdeq_engine -f current_engine.f --blackboxed-module fakeregfile_128x64 --blackboxed-module fakeram_256x128 --blackboxed-module ICGx1_ASAP7_75t_R --blackboxed-module butterfly
hierarchy -top cdeq_engine
expose -evert t:fakeregfile_128x64 t:fakeram_256x128 %u t:ICGx1_ASAP7_75t_R %u t:butterfly %u
memory
design -stash current

design -copy-from reference -as gold cdeq_engine
design -copy-from current -as gate cdeq_engine
equiv_make gold gate equiv
hierarchy -top equiv

# induction over every signal named alike, as in the sequencer's proof
equiv_struct
equiv_simple -seq 1
tee -q -o engine_status.txt equiv_status
tee -q -o engine_copies.txt select -count w:pass_sequencer.write_half w:pass_sequencer.compute_read_half %u w:pass_sequencer.drain_read_half %u w:pass_sequencer.drain_port_half %u %ci1:+$equiv[Y] t:$equiv %i
equiv_status -assert
