# Global route repairs slew to a wider margin than placement. Run 12b routed
# a cfg_bridge register's buffered fan-out of 113 loads at 329 ps against the
# 320 ps limit, 28% over what this repair had judged at a 20% margin, and a
# faster flavour of its driver in the ECO took off only 2 ps.
set ::env(SLEW_MARGIN) 35
