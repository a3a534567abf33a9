name = "atu_bank-narrow"

[files]
synth = "build/narrow/atu_bank/1_2_yosys.v"
odb = "build/narrow/atu_bank/6_final.odb"
gds = "build/narrow/atu_bank/6_final.gds"
