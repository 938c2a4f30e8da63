# Partition clock pins off the clock net until the register tree is built.
# The tree builder otherwise puts them on a macro tree of their own, with the
# clock gates, and balances that against the registers with long delay chains,
# which took the spine's insertion delay past 1 ns at SS (run top-09).

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    puts "Clock: [$inst getName]/clk off net [[$pin getNet] getName]"
    $pin disconnect
  }
}
