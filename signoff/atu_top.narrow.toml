name = "atu_top-narrow"

[files]
synth = "build/narrow/atu_top/1_2_yosys.v"
odb = "build/narrow/atu_top/6_final.odb"
gds = "build/narrow/atu_top/6_final.gds"

[[macro]]
name = "atu_bank"
lef = "build/narrow/atu_top/bank/atu_bank.lef"
gds = "build/narrow/atu_bank/6_final.gds"
lib = { slow = "build/narrow/atu_top/bank/atu_bank_slow.lib", typical = "build/narrow/atu_top/bank/atu_bank_typical.lib", fast = "build/narrow/atu_top/bank/atu_bank_fast.lib" }
