read_slang --ignore-assertions --top pass_sequencer -f reference_sequencer.f
hierarchy -top pass_sequencer
memory
design -stash reference

read_slang --ignore-assertions --top pass_sequencer -f current_sequencer.f
hierarchy -top pass_sequencer
memory
design -stash current

design -copy-from reference -as gold pass_sequencer
design -copy-from current -as gate pass_sequencer
equiv_make gold gate equiv
hierarchy -top equiv

# Each signal named alike in both, the copies against the release's selects
# among them, is proven equal given that all were equal a cycle before and
# that those it is formed from are equal now: an induction that holds from
# any start at which both agree.
equiv_struct
equiv_simple -seq 1
tee -q -o sequencer_status.txt equiv_status
tee -q -o sequencer_copies.txt select -count w:write_half w:compute_read_half %u w:drain_read_half %u w:drain_port_half %u %ci1:+$equiv[Y] t:$equiv %i
equiv_status -assert
