[files]
synth = "build/atu_bank/1_2_yosys.v"
odb = "build/atu_bank/6_final.odb"
gds = "build/atu_bank/6_final.gds"
