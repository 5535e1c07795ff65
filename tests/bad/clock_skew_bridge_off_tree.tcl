# hangs the cfg_clk registers of cfg_bridge straight on the cfg_clk port net,
# ahead of the tree and its padding
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set port_net [[$block findBTerm cfg_clk] getNet]

set moved 0
foreach inst [$block getInsts] {
  if {![string match cfg_bridge.* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }

  # trace the clock net up through buffers and clock gates to its port
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 64 && [llength [$net getBTerms]] == 0} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "cfg_clk"} {
    $clock_pin disconnect
    $clock_pin connect $port_net
    incr moved
  }
}
puts "moved $moved cfg_bridge registers onto the cfg_clk port net"
if {$moved == 0} {
  exit 1
}
write_db $::env(BROKEN_DB)
