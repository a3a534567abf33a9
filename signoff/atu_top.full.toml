[files]
synth = "build/atu_top/1_2_yosys.v"
odb = "build/atu_top/6_final.odb"
gds = "build/atu_top/6_final.gds"

[[macro]]
name = "atu_bank"
lef = "build/atu_top/bank/atu_bank.lef"
gds = "build/atu_bank/6_final.gds"
lib = { slow = "build/atu_top/bank/atu_bank_slow.lib", typical = "build/atu_top/bank/atu_bank_typical.lib", fast = "build/atu_top/bank/atu_bank_fast.lib" }
