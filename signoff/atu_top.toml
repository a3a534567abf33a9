# The revision's file gives the built files and the bank's views, and the narrowed one also the name
# (-D revision=narrow). Both dies put the bumps below in the same places.
include = ["signoff/atu_top.limits.toml", "signoff/atu_top.$revision.toml"]
design = "designs/atu_top.json"
patience = 4

[vars]
revision = "full"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/atu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]"]
reason = "each page-table read is one aligned 16-byte beat (the architecture's fixed AXI4 size) on a 40-bit byte address, so address bits 3:0 are always zero"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "bus_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

# bump feed points, written by flow/atu_top/bumps.tcl from the floorplan database
[power]
sources.VDD = [
  ["M9", 24.000, 14.000],
  ["M9", 24.000, 20.000],
  ["M9", 24.000, 26.000],
  ["M9", 16.000, 14.000],
  ["M9", 16.000, 20.000],
  ["M9", 16.000, 26.000],
  ["M9", 24.000, 54.000],
  ["M9", 24.000, 60.000],
  ["M9", 24.000, 66.000],
  ["M9", 16.000, 54.000],
  ["M9", 16.000, 60.000],
  ["M9", 16.000, 66.000],
  ["M9", 24.000, 94.000],
  ["M9", 24.000, 100.000],
  ["M9", 24.000, 106.000],
  ["M9", 16.000, 94.000],
  ["M9", 16.000, 100.000],
  ["M9", 16.000, 106.000],
  ["M9", 24.000, 134.000],
  ["M9", 24.000, 140.000],
  ["M9", 24.000, 146.000],
  ["M9", 16.000, 134.000],
  ["M9", 16.000, 140.000],
  ["M9", 16.000, 146.000],
  ["M9", 24.000, 174.000],
  ["M9", 24.000, 180.000],
  ["M9", 24.000, 186.000],
  ["M9", 16.000, 174.000],
  ["M9", 16.000, 180.000],
  ["M9", 16.000, 186.000],
  ["M9", 24.000, 214.000],
  ["M9", 24.000, 220.000],
  ["M9", 24.000, 226.000],
  ["M9", 16.000, 214.000],
  ["M9", 16.000, 220.000],
  ["M9", 16.000, 226.000],
  ["M9", 24.000, 254.000],
  ["M9", 24.000, 260.000],
  ["M9", 24.000, 266.000],
  ["M9", 16.000, 254.000],
  ["M9", 16.000, 260.000],
  ["M9", 16.000, 266.000],
  ["M9", 24.000, 294.000],
  ["M9", 24.000, 300.000],
  ["M9", 24.000, 306.000],
  ["M9", 16.000, 294.000],
  ["M9", 16.000, 300.000],
  ["M9", 16.000, 306.000],
  ["M9", 24.000, 334.000],
  ["M9", 24.000, 340.000],
  ["M9", 24.000, 346.000],
  ["M9", 16.000, 334.000],
  ["M9", 16.000, 340.000],
  ["M9", 16.000, 346.000],
  ["M9", 24.000, 374.000],
  ["M9", 24.000, 380.000],
  ["M9", 24.000, 386.000],
  ["M9", 16.000, 374.000],
  ["M9", 16.000, 380.000],
  ["M9", 16.000, 386.000],
  ["M9", 24.000, 414.000],
  ["M9", 24.000, 420.000],
  ["M9", 24.000, 426.000],
  ["M9", 16.000, 414.000],
  ["M9", 16.000, 420.000],
  ["M9", 16.000, 426.000],
  ["M9", 24.000, 454.000],
  ["M9", 24.000, 460.000],
  ["M9", 24.000, 466.000],
  ["M9", 16.000, 454.000],
  ["M9", 16.000, 460.000],
  ["M9", 16.000, 466.000],
  ["M9", 24.000, 494.000],
  ["M9", 24.000, 500.000],
  ["M9", 24.000, 506.000],
  ["M9", 16.000, 494.000],
  ["M9", 16.000, 500.000],
  ["M9", 16.000, 506.000],
  ["M9", 24.000, 534.000],
  ["M9", 24.000, 540.000],
  ["M9", 24.000, 546.000],
  ["M9", 16.000, 534.000],
  ["M9", 16.000, 540.000],
  ["M9", 16.000, 546.000],
  ["M9", 24.000, 574.000],
  ["M9", 24.000, 580.000],
  ["M9", 24.000, 586.000],
  ["M9", 16.000, 574.000],
  ["M9", 16.000, 580.000],
  ["M9", 16.000, 586.000],
  ["M9", 64.000, 14.000],
  ["M9", 64.000, 20.000],
  ["M9", 64.000, 26.000],
  ["M9", 56.000, 14.000],
  ["M9", 56.000, 20.000],
  ["M9", 56.000, 26.000],
  ["M9", 64.000, 54.000],
  ["M9", 64.000, 60.000],
  ["M9", 64.000, 66.000],
  ["M9", 56.000, 54.000],
  ["M9", 56.000, 60.000],
  ["M9", 56.000, 66.000],
  ["M9", 64.000, 94.000],
  ["M9", 64.000, 100.000],
  ["M9", 64.000, 106.000],
  ["M9", 56.000, 94.000],
  ["M9", 56.000, 100.000],
  ["M9", 56.000, 106.000],
  ["M9", 64.000, 134.000],
  ["M9", 64.000, 140.000],
  ["M9", 64.000, 146.000],
  ["M9", 56.000, 134.000],
  ["M9", 56.000, 140.000],
  ["M9", 56.000, 146.000],
  ["M9", 64.000, 174.000],
  ["M9", 64.000, 180.000],
  ["M9", 64.000, 186.000],
  ["M9", 56.000, 174.000],
  ["M9", 56.000, 180.000],
  ["M9", 56.000, 186.000],
  ["M9", 64.000, 214.000],
  ["M9", 64.000, 220.000],
  ["M9", 64.000, 226.000],
  ["M9", 56.000, 214.000],
  ["M9", 56.000, 220.000],
  ["M9", 56.000, 226.000],
  ["M9", 64.000, 254.000],
  ["M9", 64.000, 260.000],
  ["M9", 64.000, 266.000],
  ["M9", 56.000, 254.000],
  ["M9", 56.000, 260.000],
  ["M9", 56.000, 266.000],
  ["M9", 64.000, 294.000],
  ["M9", 64.000, 300.000],
  ["M9", 64.000, 306.000],
  ["M9", 56.000, 294.000],
  ["M9", 56.000, 300.000],
  ["M9", 56.000, 306.000],
  ["M9", 64.000, 334.000],
  ["M9", 64.000, 340.000],
  ["M9", 64.000, 346.000],
  ["M9", 56.000, 334.000],
  ["M9", 56.000, 340.000],
  ["M9", 56.000, 346.000],
  ["M9", 64.000, 374.000],
  ["M9", 64.000, 380.000],
  ["M9", 64.000, 386.000],
  ["M9", 56.000, 374.000],
  ["M9", 56.000, 380.000],
  ["M9", 56.000, 386.000],
  ["M9", 64.000, 414.000],
  ["M9", 64.000, 420.000],
  ["M9", 64.000, 426.000],
  ["M9", 56.000, 414.000],
  ["M9", 56.000, 420.000],
  ["M9", 56.000, 426.000],
  ["M9", 64.000, 454.000],
  ["M9", 64.000, 460.000],
  ["M9", 64.000, 466.000],
  ["M9", 56.000, 454.000],
  ["M9", 56.000, 460.000],
  ["M9", 56.000, 466.000],
  ["M9", 64.000, 494.000],
  ["M9", 64.000, 500.000],
  ["M9", 64.000, 506.000],
  ["M9", 56.000, 494.000],
  ["M9", 56.000, 500.000],
  ["M9", 56.000, 506.000],
  ["M9", 64.000, 534.000],
  ["M9", 64.000, 540.000],
  ["M9", 64.000, 546.000],
  ["M9", 56.000, 534.000],
  ["M9", 56.000, 540.000],
  ["M9", 56.000, 546.000],
  ["M9", 64.000, 574.000],
  ["M9", 64.000, 580.000],
  ["M9", 64.000, 586.000],
  ["M9", 56.000, 574.000],
  ["M9", 56.000, 580.000],
  ["M9", 56.000, 586.000],
  ["M9", 104.000, 14.000],
  ["M9", 104.000, 20.000],
  ["M9", 104.000, 26.000],
  ["M9", 96.000, 14.000],
  ["M9", 96.000, 20.000],
  ["M9", 96.000, 26.000],
  ["M9", 104.000, 54.000],
  ["M9", 104.000, 60.000],
  ["M9", 104.000, 66.000],
  ["M9", 96.000, 54.000],
  ["M9", 96.000, 60.000],
  ["M9", 96.000, 66.000],
  ["M9", 104.000, 94.000],
  ["M9", 104.000, 100.000],
  ["M9", 104.000, 106.000],
  ["M9", 96.000, 94.000],
  ["M9", 96.000, 100.000],
  ["M9", 96.000, 106.000],
  ["M9", 104.000, 134.000],
  ["M9", 104.000, 140.000],
  ["M9", 104.000, 146.000],
  ["M9", 96.000, 134.000],
  ["M9", 96.000, 140.000],
  ["M9", 96.000, 146.000],
  ["M9", 104.000, 174.000],
  ["M9", 104.000, 180.000],
  ["M9", 104.000, 186.000],
  ["M9", 96.000, 174.000],
  ["M9", 96.000, 180.000],
  ["M9", 96.000, 186.000],
  ["M9", 104.000, 214.000],
  ["M9", 104.000, 220.000],
  ["M9", 104.000, 226.000],
  ["M9", 96.000, 214.000],
  ["M9", 96.000, 220.000],
  ["M9", 96.000, 226.000],
  ["M9", 104.000, 254.000],
  ["M9", 104.000, 260.000],
  ["M9", 104.000, 266.000],
  ["M9", 96.000, 254.000],
  ["M9", 96.000, 260.000],
  ["M9", 96.000, 266.000],
  ["M9", 104.000, 294.000],
  ["M9", 104.000, 300.000],
  ["M9", 104.000, 306.000],
  ["M9", 96.000, 294.000],
  ["M9", 96.000, 300.000],
  ["M9", 96.000, 306.000],
  ["M9", 104.000, 334.000],
  ["M9", 104.000, 340.000],
  ["M9", 104.000, 346.000],
  ["M9", 96.000, 334.000],
  ["M9", 96.000, 340.000],
  ["M9", 96.000, 346.000],
  ["M9", 104.000, 374.000],
  ["M9", 104.000, 380.000],
  ["M9", 104.000, 386.000],
  ["M9", 96.000, 374.000],
  ["M9", 96.000, 380.000],
  ["M9", 96.000, 386.000],
  ["M9", 104.000, 414.000],
  ["M9", 104.000, 420.000],
  ["M9", 104.000, 426.000],
  ["M9", 96.000, 414.000],
  ["M9", 96.000, 420.000],
  ["M9", 96.000, 426.000],
  ["M9", 104.000, 454.000],
  ["M9", 104.000, 460.000],
  ["M9", 104.000, 466.000],
  ["M9", 96.000, 454.000],
  ["M9", 96.000, 460.000],
  ["M9", 96.000, 466.000],
  ["M9", 104.000, 494.000],
  ["M9", 104.000, 500.000],
  ["M9", 104.000, 506.000],
  ["M9", 96.000, 494.000],
  ["M9", 96.000, 500.000],
  ["M9", 96.000, 506.000],
  ["M9", 104.000, 534.000],
  ["M9", 104.000, 540.000],
  ["M9", 104.000, 546.000],
  ["M9", 96.000, 534.000],
  ["M9", 96.000, 540.000],
  ["M9", 96.000, 546.000],
  ["M9", 104.000, 574.000],
  ["M9", 104.000, 580.000],
  ["M9", 104.000, 586.000],
  ["M9", 96.000, 574.000],
  ["M9", 96.000, 580.000],
  ["M9", 96.000, 586.000],
  ["M9", 144.000, 14.000],
  ["M9", 144.000, 20.000],
  ["M9", 144.000, 26.000],
  ["M9", 136.000, 14.000],
  ["M9", 136.000, 20.000],
  ["M9", 136.000, 26.000],
  ["M9", 144.000, 54.000],
  ["M9", 144.000, 60.000],
  ["M9", 144.000, 66.000],
  ["M9", 136.000, 54.000],
  ["M9", 136.000, 60.000],
  ["M9", 136.000, 66.000],
  ["M9", 144.000, 94.000],
  ["M9", 144.000, 100.000],
  ["M9", 144.000, 106.000],
  ["M9", 136.000, 94.000],
  ["M9", 136.000, 100.000],
  ["M9", 136.000, 106.000],
  ["M9", 144.000, 134.000],
  ["M9", 144.000, 140.000],
  ["M9", 144.000, 146.000],
  ["M9", 136.000, 134.000],
  ["M9", 136.000, 140.000],
  ["M9", 136.000, 146.000],
  ["M9", 144.000, 174.000],
  ["M9", 144.000, 180.000],
  ["M9", 144.000, 186.000],
  ["M9", 136.000, 174.000],
  ["M9", 136.000, 180.000],
  ["M9", 136.000, 186.000],
  ["M9", 144.000, 214.000],
  ["M9", 144.000, 220.000],
  ["M9", 144.000, 226.000],
  ["M9", 136.000, 214.000],
  ["M9", 136.000, 220.000],
  ["M9", 136.000, 226.000],
  ["M9", 144.000, 254.000],
  ["M9", 144.000, 260.000],
  ["M9", 144.000, 266.000],
  ["M9", 136.000, 254.000],
  ["M9", 136.000, 260.000],
  ["M9", 136.000, 266.000],
  ["M9", 144.000, 294.000],
  ["M9", 144.000, 300.000],
  ["M9", 144.000, 306.000],
  ["M9", 136.000, 294.000],
  ["M9", 136.000, 300.000],
  ["M9", 136.000, 306.000],
  ["M9", 144.000, 334.000],
  ["M9", 144.000, 340.000],
  ["M9", 144.000, 346.000],
  ["M9", 136.000, 334.000],
  ["M9", 136.000, 340.000],
  ["M9", 136.000, 346.000],
  ["M9", 144.000, 374.000],
  ["M9", 144.000, 380.000],
  ["M9", 144.000, 386.000],
  ["M9", 136.000, 374.000],
  ["M9", 136.000, 380.000],
  ["M9", 136.000, 386.000],
  ["M9", 144.000, 414.000],
  ["M9", 144.000, 420.000],
  ["M9", 144.000, 426.000],
  ["M9", 136.000, 414.000],
  ["M9", 136.000, 420.000],
  ["M9", 136.000, 426.000],
  ["M9", 144.000, 454.000],
  ["M9", 144.000, 460.000],
  ["M9", 144.000, 466.000],
  ["M9", 136.000, 454.000],
  ["M9", 136.000, 460.000],
  ["M9", 136.000, 466.000],
  ["M9", 144.000, 494.000],
  ["M9", 144.000, 500.000],
  ["M9", 144.000, 506.000],
  ["M9", 136.000, 494.000],
  ["M9", 136.000, 500.000],
  ["M9", 136.000, 506.000],
  ["M9", 144.000, 534.000],
  ["M9", 144.000, 540.000],
  ["M9", 144.000, 546.000],
  ["M9", 136.000, 534.000],
  ["M9", 136.000, 540.000],
  ["M9", 136.000, 546.000],
  ["M9", 144.000, 574.000],
  ["M9", 144.000, 580.000],
  ["M9", 144.000, 586.000],
  ["M9", 136.000, 574.000],
  ["M9", 136.000, 580.000],
  ["M9", 136.000, 586.000],
  ["M9", 184.000, 14.000],
  ["M9", 184.000, 20.000],
  ["M9", 184.000, 26.000],
  ["M9", 176.000, 14.000],
  ["M9", 176.000, 20.000],
  ["M9", 176.000, 26.000],
  ["M9", 184.000, 54.000],
  ["M9", 184.000, 60.000],
  ["M9", 184.000, 66.000],
  ["M9", 176.000, 54.000],
  ["M9", 176.000, 60.000],
  ["M9", 176.000, 66.000],
  ["M9", 184.000, 94.000],
  ["M9", 184.000, 100.000],
  ["M9", 184.000, 106.000],
  ["M9", 176.000, 94.000],
  ["M9", 176.000, 100.000],
  ["M9", 176.000, 106.000],
  ["M9", 184.000, 134.000],
  ["M9", 184.000, 140.000],
  ["M9", 184.000, 146.000],
  ["M9", 176.000, 134.000],
  ["M9", 176.000, 140.000],
  ["M9", 176.000, 146.000],
  ["M9", 184.000, 174.000],
  ["M9", 184.000, 180.000],
  ["M9", 184.000, 186.000],
  ["M9", 176.000, 174.000],
  ["M9", 176.000, 180.000],
  ["M9", 176.000, 186.000],
  ["M9", 184.000, 214.000],
  ["M9", 184.000, 220.000],
  ["M9", 184.000, 226.000],
  ["M9", 176.000, 214.000],
  ["M9", 176.000, 220.000],
  ["M9", 176.000, 226.000],
  ["M9", 184.000, 254.000],
  ["M9", 184.000, 260.000],
  ["M9", 184.000, 266.000],
  ["M9", 176.000, 254.000],
  ["M9", 176.000, 260.000],
  ["M9", 176.000, 266.000],
  ["M9", 184.000, 294.000],
  ["M9", 184.000, 300.000],
  ["M9", 184.000, 306.000],
  ["M9", 176.000, 294.000],
  ["M9", 176.000, 300.000],
  ["M9", 176.000, 306.000],
  ["M9", 184.000, 334.000],
  ["M9", 184.000, 340.000],
  ["M9", 184.000, 346.000],
  ["M9", 176.000, 334.000],
  ["M9", 176.000, 340.000],
  ["M9", 176.000, 346.000],
  ["M9", 184.000, 374.000],
  ["M9", 184.000, 380.000],
  ["M9", 184.000, 386.000],
  ["M9", 176.000, 374.000],
  ["M9", 176.000, 380.000],
  ["M9", 176.000, 386.000],
  ["M9", 184.000, 414.000],
  ["M9", 184.000, 420.000],
  ["M9", 184.000, 426.000],
  ["M9", 176.000, 414.000],
  ["M9", 176.000, 420.000],
  ["M9", 176.000, 426.000],
  ["M9", 184.000, 454.000],
  ["M9", 184.000, 460.000],
  ["M9", 184.000, 466.000],
  ["M9", 176.000, 454.000],
  ["M9", 176.000, 460.000],
  ["M9", 176.000, 466.000],
  ["M9", 184.000, 494.000],
  ["M9", 184.000, 500.000],
  ["M9", 184.000, 506.000],
  ["M9", 176.000, 494.000],
  ["M9", 176.000, 500.000],
  ["M9", 176.000, 506.000],
  ["M9", 184.000, 534.000],
  ["M9", 184.000, 540.000],
  ["M9", 184.000, 546.000],
  ["M9", 176.000, 534.000],
  ["M9", 176.000, 540.000],
  ["M9", 176.000, 546.000],
  ["M9", 184.000, 574.000],
  ["M9", 184.000, 580.000],
  ["M9", 184.000, 586.000],
  ["M9", 176.000, 574.000],
  ["M9", 176.000, 580.000],
  ["M9", 176.000, 586.000],
  ["M9", 224.000, 14.000],
  ["M9", 224.000, 20.000],
  ["M9", 224.000, 26.000],
  ["M9", 216.000, 14.000],
  ["M9", 216.000, 20.000],
  ["M9", 216.000, 26.000],
  ["M9", 224.000, 54.000],
  ["M9", 224.000, 60.000],
  ["M9", 224.000, 66.000],
  ["M9", 216.000, 54.000],
  ["M9", 216.000, 60.000],
  ["M9", 216.000, 66.000],
  ["M9", 224.000, 94.000],
  ["M9", 224.000, 100.000],
  ["M9", 224.000, 106.000],
  ["M9", 216.000, 94.000],
  ["M9", 216.000, 100.000],
  ["M9", 216.000, 106.000],
  ["M9", 224.000, 134.000],
  ["M9", 224.000, 140.000],
  ["M9", 224.000, 146.000],
  ["M9", 216.000, 134.000],
  ["M9", 216.000, 140.000],
  ["M9", 216.000, 146.000],
  ["M9", 224.000, 174.000],
  ["M9", 224.000, 180.000],
  ["M9", 224.000, 186.000],
  ["M9", 216.000, 174.000],
  ["M9", 216.000, 180.000],
  ["M9", 216.000, 186.000],
  ["M9", 224.000, 214.000],
  ["M9", 224.000, 220.000],
  ["M9", 224.000, 226.000],
  ["M9", 216.000, 214.000],
  ["M9", 216.000, 220.000],
  ["M9", 216.000, 226.000],
  ["M9", 224.000, 254.000],
  ["M9", 224.000, 260.000],
  ["M9", 224.000, 266.000],
  ["M9", 216.000, 254.000],
  ["M9", 216.000, 260.000],
  ["M9", 216.000, 266.000],
  ["M9", 224.000, 294.000],
  ["M9", 224.000, 300.000],
  ["M9", 224.000, 306.000],
  ["M9", 216.000, 294.000],
  ["M9", 216.000, 300.000],
  ["M9", 216.000, 306.000],
  ["M9", 224.000, 334.000],
  ["M9", 224.000, 340.000],
  ["M9", 224.000, 346.000],
  ["M9", 216.000, 334.000],
  ["M9", 216.000, 340.000],
  ["M9", 216.000, 346.000],
  ["M9", 224.000, 374.000],
  ["M9", 224.000, 380.000],
  ["M9", 224.000, 386.000],
  ["M9", 216.000, 374.000],
  ["M9", 216.000, 380.000],
  ["M9", 216.000, 386.000],
  ["M9", 224.000, 414.000],
  ["M9", 224.000, 420.000],
  ["M9", 224.000, 426.000],
  ["M9", 216.000, 414.000],
  ["M9", 216.000, 420.000],
  ["M9", 216.000, 426.000],
  ["M9", 224.000, 454.000],
  ["M9", 224.000, 460.000],
  ["M9", 224.000, 466.000],
  ["M9", 216.000, 454.000],
  ["M9", 216.000, 460.000],
  ["M9", 216.000, 466.000],
  ["M9", 224.000, 494.000],
  ["M9", 224.000, 500.000],
  ["M9", 224.000, 506.000],
  ["M9", 216.000, 494.000],
  ["M9", 216.000, 500.000],
  ["M9", 216.000, 506.000],
  ["M9", 224.000, 534.000],
  ["M9", 224.000, 540.000],
  ["M9", 224.000, 546.000],
  ["M9", 216.000, 534.000],
  ["M9", 216.000, 540.000],
  ["M9", 216.000, 546.000],
  ["M9", 224.000, 574.000],
  ["M9", 224.000, 580.000],
  ["M9", 224.000, 586.000],
  ["M9", 216.000, 574.000],
  ["M9", 216.000, 580.000],
  ["M9", 216.000, 586.000],
  ["M9", 264.000, 14.000],
  ["M9", 264.000, 20.000],
  ["M9", 264.000, 26.000],
  ["M9", 256.000, 14.000],
  ["M9", 256.000, 20.000],
  ["M9", 256.000, 26.000],
  ["M9", 264.000, 54.000],
  ["M9", 264.000, 60.000],
  ["M9", 264.000, 66.000],
  ["M9", 256.000, 54.000],
  ["M9", 256.000, 60.000],
  ["M9", 256.000, 66.000],
  ["M9", 264.000, 94.000],
  ["M9", 264.000, 100.000],
  ["M9", 264.000, 106.000],
  ["M9", 256.000, 94.000],
  ["M9", 256.000, 100.000],
  ["M9", 256.000, 106.000],
  ["M9", 264.000, 134.000],
  ["M9", 264.000, 140.000],
  ["M9", 264.000, 146.000],
  ["M9", 256.000, 134.000],
  ["M9", 256.000, 140.000],
  ["M9", 256.000, 146.000],
  ["M9", 264.000, 174.000],
  ["M9", 264.000, 180.000],
  ["M9", 264.000, 186.000],
  ["M9", 256.000, 174.000],
  ["M9", 256.000, 180.000],
  ["M9", 256.000, 186.000],
  ["M9", 264.000, 214.000],
  ["M9", 264.000, 220.000],
  ["M9", 264.000, 226.000],
  ["M9", 256.000, 214.000],
  ["M9", 256.000, 220.000],
  ["M9", 256.000, 226.000],
  ["M9", 264.000, 254.000],
  ["M9", 264.000, 260.000],
  ["M9", 264.000, 266.000],
  ["M9", 256.000, 254.000],
  ["M9", 256.000, 260.000],
  ["M9", 256.000, 266.000],
  ["M9", 264.000, 294.000],
  ["M9", 264.000, 300.000],
  ["M9", 264.000, 306.000],
  ["M9", 256.000, 294.000],
  ["M9", 256.000, 300.000],
  ["M9", 256.000, 306.000],
  ["M9", 264.000, 334.000],
  ["M9", 264.000, 340.000],
  ["M9", 264.000, 346.000],
  ["M9", 256.000, 334.000],
  ["M9", 256.000, 340.000],
  ["M9", 256.000, 346.000],
  ["M9", 264.000, 374.000],
  ["M9", 264.000, 380.000],
  ["M9", 264.000, 386.000],
  ["M9", 256.000, 374.000],
  ["M9", 256.000, 380.000],
  ["M9", 256.000, 386.000],
  ["M9", 264.000, 414.000],
  ["M9", 264.000, 420.000],
  ["M9", 264.000, 426.000],
  ["M9", 256.000, 414.000],
  ["M9", 256.000, 420.000],
  ["M9", 256.000, 426.000],
  ["M9", 264.000, 454.000],
  ["M9", 264.000, 460.000],
  ["M9", 264.000, 466.000],
  ["M9", 256.000, 454.000],
  ["M9", 256.000, 460.000],
  ["M9", 256.000, 466.000],
  ["M9", 264.000, 494.000],
  ["M9", 264.000, 500.000],
  ["M9", 264.000, 506.000],
  ["M9", 256.000, 494.000],
  ["M9", 256.000, 500.000],
  ["M9", 256.000, 506.000],
  ["M9", 264.000, 534.000],
  ["M9", 264.000, 540.000],
  ["M9", 264.000, 546.000],
  ["M9", 256.000, 534.000],
  ["M9", 256.000, 540.000],
  ["M9", 256.000, 546.000],
  ["M9", 264.000, 574.000],
  ["M9", 264.000, 580.000],
  ["M9", 264.000, 586.000],
  ["M9", 256.000, 574.000],
  ["M9", 256.000, 580.000],
  ["M9", 256.000, 586.000],
  ["M9", 304.000, 14.000],
  ["M9", 304.000, 20.000],
  ["M9", 304.000, 26.000],
  ["M9", 296.000, 14.000],
  ["M9", 296.000, 20.000],
  ["M9", 296.000, 26.000],
  ["M9", 304.000, 54.000],
  ["M9", 304.000, 60.000],
  ["M9", 304.000, 66.000],
  ["M9", 296.000, 54.000],
  ["M9", 296.000, 60.000],
  ["M9", 296.000, 66.000],
  ["M9", 304.000, 94.000],
  ["M9", 304.000, 100.000],
  ["M9", 304.000, 106.000],
  ["M9", 296.000, 94.000],
  ["M9", 296.000, 100.000],
  ["M9", 296.000, 106.000],
  ["M9", 304.000, 134.000],
  ["M9", 304.000, 140.000],
  ["M9", 304.000, 146.000],
  ["M9", 296.000, 134.000],
  ["M9", 296.000, 140.000],
  ["M9", 296.000, 146.000],
  ["M9", 304.000, 174.000],
  ["M9", 304.000, 180.000],
  ["M9", 304.000, 186.000],
  ["M9", 296.000, 174.000],
  ["M9", 296.000, 180.000],
  ["M9", 296.000, 186.000],
  ["M9", 304.000, 214.000],
  ["M9", 304.000, 220.000],
  ["M9", 304.000, 226.000],
  ["M9", 296.000, 214.000],
  ["M9", 296.000, 220.000],
  ["M9", 296.000, 226.000],
  ["M9", 304.000, 254.000],
  ["M9", 304.000, 260.000],
  ["M9", 304.000, 266.000],
  ["M9", 296.000, 254.000],
  ["M9", 296.000, 260.000],
  ["M9", 296.000, 266.000],
  ["M9", 304.000, 294.000],
  ["M9", 304.000, 300.000],
  ["M9", 304.000, 306.000],
  ["M9", 296.000, 294.000],
  ["M9", 296.000, 300.000],
  ["M9", 296.000, 306.000],
  ["M9", 304.000, 334.000],
  ["M9", 304.000, 340.000],
  ["M9", 304.000, 346.000],
  ["M9", 296.000, 334.000],
  ["M9", 296.000, 340.000],
  ["M9", 296.000, 346.000],
  ["M9", 304.000, 374.000],
  ["M9", 304.000, 380.000],
  ["M9", 304.000, 386.000],
  ["M9", 296.000, 374.000],
  ["M9", 296.000, 380.000],
  ["M9", 296.000, 386.000],
  ["M9", 304.000, 414.000],
  ["M9", 304.000, 420.000],
  ["M9", 304.000, 426.000],
  ["M9", 296.000, 414.000],
  ["M9", 296.000, 420.000],
  ["M9", 296.000, 426.000],
  ["M9", 304.000, 454.000],
  ["M9", 304.000, 460.000],
  ["M9", 304.000, 466.000],
  ["M9", 296.000, 454.000],
  ["M9", 296.000, 460.000],
  ["M9", 296.000, 466.000],
  ["M9", 304.000, 494.000],
  ["M9", 304.000, 500.000],
  ["M9", 304.000, 506.000],
  ["M9", 296.000, 494.000],
  ["M9", 296.000, 500.000],
  ["M9", 296.000, 506.000],
  ["M9", 304.000, 534.000],
  ["M9", 304.000, 540.000],
  ["M9", 304.000, 546.000],
  ["M9", 296.000, 534.000],
  ["M9", 296.000, 540.000],
  ["M9", 296.000, 546.000],
  ["M9", 304.000, 574.000],
  ["M9", 304.000, 580.000],
  ["M9", 304.000, 586.000],
  ["M9", 296.000, 574.000],
  ["M9", 296.000, 580.000],
  ["M9", 296.000, 586.000]
]
sources.VSS = [
  ["M9", 44.000, 34.000],
  ["M9", 44.000, 40.000],
  ["M9", 44.000, 46.000],
  ["M9", 36.000, 34.000],
  ["M9", 36.000, 40.000],
  ["M9", 36.000, 46.000],
  ["M9", 44.000, 74.000],
  ["M9", 44.000, 80.000],
  ["M9", 44.000, 86.000],
  ["M9", 36.000, 74.000],
  ["M9", 36.000, 80.000],
  ["M9", 36.000, 86.000],
  ["M9", 44.000, 114.000],
  ["M9", 44.000, 120.000],
  ["M9", 44.000, 126.000],
  ["M9", 36.000, 114.000],
  ["M9", 36.000, 120.000],
  ["M9", 36.000, 126.000],
  ["M9", 44.000, 154.000],
  ["M9", 44.000, 160.000],
  ["M9", 44.000, 166.000],
  ["M9", 36.000, 154.000],
  ["M9", 36.000, 160.000],
  ["M9", 36.000, 166.000],
  ["M9", 44.000, 194.000],
  ["M9", 44.000, 200.000],
  ["M9", 44.000, 206.000],
  ["M9", 36.000, 194.000],
  ["M9", 36.000, 200.000],
  ["M9", 36.000, 206.000],
  ["M9", 44.000, 234.000],
  ["M9", 44.000, 240.000],
  ["M9", 44.000, 246.000],
  ["M9", 36.000, 234.000],
  ["M9", 36.000, 240.000],
  ["M9", 36.000, 246.000],
  ["M9", 44.000, 274.000],
  ["M9", 44.000, 280.000],
  ["M9", 44.000, 286.000],
  ["M9", 36.000, 274.000],
  ["M9", 36.000, 280.000],
  ["M9", 36.000, 286.000],
  ["M9", 44.000, 314.000],
  ["M9", 44.000, 320.000],
  ["M9", 44.000, 326.000],
  ["M9", 36.000, 314.000],
  ["M9", 36.000, 320.000],
  ["M9", 36.000, 326.000],
  ["M9", 44.000, 354.000],
  ["M9", 44.000, 360.000],
  ["M9", 44.000, 366.000],
  ["M9", 36.000, 354.000],
  ["M9", 36.000, 360.000],
  ["M9", 36.000, 366.000],
  ["M9", 44.000, 394.000],
  ["M9", 44.000, 400.000],
  ["M9", 44.000, 406.000],
  ["M9", 36.000, 394.000],
  ["M9", 36.000, 400.000],
  ["M9", 36.000, 406.000],
  ["M9", 44.000, 434.000],
  ["M9", 44.000, 440.000],
  ["M9", 44.000, 446.000],
  ["M9", 36.000, 434.000],
  ["M9", 36.000, 440.000],
  ["M9", 36.000, 446.000],
  ["M9", 44.000, 474.000],
  ["M9", 44.000, 480.000],
  ["M9", 44.000, 486.000],
  ["M9", 36.000, 474.000],
  ["M9", 36.000, 480.000],
  ["M9", 36.000, 486.000],
  ["M9", 44.000, 514.000],
  ["M9", 44.000, 520.000],
  ["M9", 44.000, 526.000],
  ["M9", 36.000, 514.000],
  ["M9", 36.000, 520.000],
  ["M9", 36.000, 526.000],
  ["M9", 44.000, 554.000],
  ["M9", 44.000, 560.000],
  ["M9", 44.000, 566.000],
  ["M9", 36.000, 554.000],
  ["M9", 36.000, 560.000],
  ["M9", 36.000, 566.000],
  ["M9", 44.000, 594.000],
  ["M9", 44.000, 600.000],
  ["M9", 44.000, 606.000],
  ["M9", 36.000, 594.000],
  ["M9", 36.000, 600.000],
  ["M9", 36.000, 606.000],
  ["M9", 84.000, 34.000],
  ["M9", 84.000, 40.000],
  ["M9", 84.000, 46.000],
  ["M9", 76.000, 34.000],
  ["M9", 76.000, 40.000],
  ["M9", 76.000, 46.000],
  ["M9", 84.000, 74.000],
  ["M9", 84.000, 80.000],
  ["M9", 84.000, 86.000],
  ["M9", 76.000, 74.000],
  ["M9", 76.000, 80.000],
  ["M9", 76.000, 86.000],
  ["M9", 84.000, 114.000],
  ["M9", 84.000, 120.000],
  ["M9", 84.000, 126.000],
  ["M9", 76.000, 114.000],
  ["M9", 76.000, 120.000],
  ["M9", 76.000, 126.000],
  ["M9", 84.000, 154.000],
  ["M9", 84.000, 160.000],
  ["M9", 84.000, 166.000],
  ["M9", 76.000, 154.000],
  ["M9", 76.000, 160.000],
  ["M9", 76.000, 166.000],
  ["M9", 84.000, 194.000],
  ["M9", 84.000, 200.000],
  ["M9", 84.000, 206.000],
  ["M9", 76.000, 194.000],
  ["M9", 76.000, 200.000],
  ["M9", 76.000, 206.000],
  ["M9", 84.000, 234.000],
  ["M9", 84.000, 240.000],
  ["M9", 84.000, 246.000],
  ["M9", 76.000, 234.000],
  ["M9", 76.000, 240.000],
  ["M9", 76.000, 246.000],
  ["M9", 84.000, 274.000],
  ["M9", 84.000, 280.000],
  ["M9", 84.000, 286.000],
  ["M9", 76.000, 274.000],
  ["M9", 76.000, 280.000],
  ["M9", 76.000, 286.000],
  ["M9", 84.000, 314.000],
  ["M9", 84.000, 320.000],
  ["M9", 84.000, 326.000],
  ["M9", 76.000, 314.000],
  ["M9", 76.000, 320.000],
  ["M9", 76.000, 326.000],
  ["M9", 84.000, 354.000],
  ["M9", 84.000, 360.000],
  ["M9", 84.000, 366.000],
  ["M9", 76.000, 354.000],
  ["M9", 76.000, 360.000],
  ["M9", 76.000, 366.000],
  ["M9", 84.000, 394.000],
  ["M9", 84.000, 400.000],
  ["M9", 84.000, 406.000],
  ["M9", 76.000, 394.000],
  ["M9", 76.000, 400.000],
  ["M9", 76.000, 406.000],
  ["M9", 84.000, 434.000],
  ["M9", 84.000, 440.000],
  ["M9", 84.000, 446.000],
  ["M9", 76.000, 434.000],
  ["M9", 76.000, 440.000],
  ["M9", 76.000, 446.000],
  ["M9", 84.000, 474.000],
  ["M9", 84.000, 480.000],
  ["M9", 84.000, 486.000],
  ["M9", 76.000, 474.000],
  ["M9", 76.000, 480.000],
  ["M9", 76.000, 486.000],
  ["M9", 84.000, 514.000],
  ["M9", 84.000, 520.000],
  ["M9", 84.000, 526.000],
  ["M9", 76.000, 514.000],
  ["M9", 76.000, 520.000],
  ["M9", 76.000, 526.000],
  ["M9", 84.000, 554.000],
  ["M9", 84.000, 560.000],
  ["M9", 84.000, 566.000],
  ["M9", 76.000, 554.000],
  ["M9", 76.000, 560.000],
  ["M9", 76.000, 566.000],
  ["M9", 84.000, 594.000],
  ["M9", 84.000, 600.000],
  ["M9", 84.000, 606.000],
  ["M9", 76.000, 594.000],
  ["M9", 76.000, 600.000],
  ["M9", 76.000, 606.000],
  ["M9", 124.000, 34.000],
  ["M9", 124.000, 40.000],
  ["M9", 124.000, 46.000],
  ["M9", 116.000, 34.000],
  ["M9", 116.000, 40.000],
  ["M9", 116.000, 46.000],
  ["M9", 124.000, 74.000],
  ["M9", 124.000, 80.000],
  ["M9", 124.000, 86.000],
  ["M9", 116.000, 74.000],
  ["M9", 116.000, 80.000],
  ["M9", 116.000, 86.000],
  ["M9", 124.000, 114.000],
  ["M9", 124.000, 120.000],
  ["M9", 124.000, 126.000],
  ["M9", 116.000, 114.000],
  ["M9", 116.000, 120.000],
  ["M9", 116.000, 126.000],
  ["M9", 124.000, 154.000],
  ["M9", 124.000, 160.000],
  ["M9", 124.000, 166.000],
  ["M9", 116.000, 154.000],
  ["M9", 116.000, 160.000],
  ["M9", 116.000, 166.000],
  ["M9", 124.000, 194.000],
  ["M9", 124.000, 200.000],
  ["M9", 124.000, 206.000],
  ["M9", 116.000, 194.000],
  ["M9", 116.000, 200.000],
  ["M9", 116.000, 206.000],
  ["M9", 124.000, 234.000],
  ["M9", 124.000, 240.000],
  ["M9", 124.000, 246.000],
  ["M9", 116.000, 234.000],
  ["M9", 116.000, 240.000],
  ["M9", 116.000, 246.000],
  ["M9", 124.000, 274.000],
  ["M9", 124.000, 280.000],
  ["M9", 124.000, 286.000],
  ["M9", 116.000, 274.000],
  ["M9", 116.000, 280.000],
  ["M9", 116.000, 286.000],
  ["M9", 124.000, 314.000],
  ["M9", 124.000, 320.000],
  ["M9", 124.000, 326.000],
  ["M9", 116.000, 314.000],
  ["M9", 116.000, 320.000],
  ["M9", 116.000, 326.000],
  ["M9", 124.000, 354.000],
  ["M9", 124.000, 360.000],
  ["M9", 124.000, 366.000],
  ["M9", 116.000, 354.000],
  ["M9", 116.000, 360.000],
  ["M9", 116.000, 366.000],
  ["M9", 124.000, 394.000],
  ["M9", 124.000, 400.000],
  ["M9", 124.000, 406.000],
  ["M9", 116.000, 394.000],
  ["M9", 116.000, 400.000],
  ["M9", 116.000, 406.000],
  ["M9", 124.000, 434.000],
  ["M9", 124.000, 440.000],
  ["M9", 124.000, 446.000],
  ["M9", 116.000, 434.000],
  ["M9", 116.000, 440.000],
  ["M9", 116.000, 446.000],
  ["M9", 124.000, 474.000],
  ["M9", 124.000, 480.000],
  ["M9", 124.000, 486.000],
  ["M9", 116.000, 474.000],
  ["M9", 116.000, 480.000],
  ["M9", 116.000, 486.000],
  ["M9", 124.000, 514.000],
  ["M9", 124.000, 520.000],
  ["M9", 124.000, 526.000],
  ["M9", 116.000, 514.000],
  ["M9", 116.000, 520.000],
  ["M9", 116.000, 526.000],
  ["M9", 124.000, 554.000],
  ["M9", 124.000, 560.000],
  ["M9", 124.000, 566.000],
  ["M9", 116.000, 554.000],
  ["M9", 116.000, 560.000],
  ["M9", 116.000, 566.000],
  ["M9", 124.000, 594.000],
  ["M9", 124.000, 600.000],
  ["M9", 124.000, 606.000],
  ["M9", 116.000, 594.000],
  ["M9", 116.000, 600.000],
  ["M9", 116.000, 606.000],
  ["M9", 164.000, 34.000],
  ["M9", 164.000, 40.000],
  ["M9", 164.000, 46.000],
  ["M9", 156.000, 34.000],
  ["M9", 156.000, 40.000],
  ["M9", 156.000, 46.000],
  ["M9", 164.000, 74.000],
  ["M9", 164.000, 80.000],
  ["M9", 164.000, 86.000],
  ["M9", 156.000, 74.000],
  ["M9", 156.000, 80.000],
  ["M9", 156.000, 86.000],
  ["M9", 164.000, 114.000],
  ["M9", 164.000, 120.000],
  ["M9", 164.000, 126.000],
  ["M9", 156.000, 114.000],
  ["M9", 156.000, 120.000],
  ["M9", 156.000, 126.000],
  ["M9", 164.000, 154.000],
  ["M9", 164.000, 160.000],
  ["M9", 164.000, 166.000],
  ["M9", 156.000, 154.000],
  ["M9", 156.000, 160.000],
  ["M9", 156.000, 166.000],
  ["M9", 164.000, 194.000],
  ["M9", 164.000, 200.000],
  ["M9", 164.000, 206.000],
  ["M9", 156.000, 194.000],
  ["M9", 156.000, 200.000],
  ["M9", 156.000, 206.000],
  ["M9", 164.000, 234.000],
  ["M9", 164.000, 240.000],
  ["M9", 164.000, 246.000],
  ["M9", 156.000, 234.000],
  ["M9", 156.000, 240.000],
  ["M9", 156.000, 246.000],
  ["M9", 164.000, 274.000],
  ["M9", 164.000, 280.000],
  ["M9", 164.000, 286.000],
  ["M9", 156.000, 274.000],
  ["M9", 156.000, 280.000],
  ["M9", 156.000, 286.000],
  ["M9", 164.000, 314.000],
  ["M9", 164.000, 320.000],
  ["M9", 164.000, 326.000],
  ["M9", 156.000, 314.000],
  ["M9", 156.000, 320.000],
  ["M9", 156.000, 326.000],
  ["M9", 164.000, 354.000],
  ["M9", 164.000, 360.000],
  ["M9", 164.000, 366.000],
  ["M9", 156.000, 354.000],
  ["M9", 156.000, 360.000],
  ["M9", 156.000, 366.000],
  ["M9", 164.000, 394.000],
  ["M9", 164.000, 400.000],
  ["M9", 164.000, 406.000],
  ["M9", 156.000, 394.000],
  ["M9", 156.000, 400.000],
  ["M9", 156.000, 406.000],
  ["M9", 164.000, 434.000],
  ["M9", 164.000, 440.000],
  ["M9", 164.000, 446.000],
  ["M9", 156.000, 434.000],
  ["M9", 156.000, 440.000],
  ["M9", 156.000, 446.000],
  ["M9", 164.000, 474.000],
  ["M9", 164.000, 480.000],
  ["M9", 164.000, 486.000],
  ["M9", 156.000, 474.000],
  ["M9", 156.000, 480.000],
  ["M9", 156.000, 486.000],
  ["M9", 164.000, 514.000],
  ["M9", 164.000, 520.000],
  ["M9", 164.000, 526.000],
  ["M9", 156.000, 514.000],
  ["M9", 156.000, 520.000],
  ["M9", 156.000, 526.000],
  ["M9", 164.000, 554.000],
  ["M9", 164.000, 560.000],
  ["M9", 164.000, 566.000],
  ["M9", 156.000, 554.000],
  ["M9", 156.000, 560.000],
  ["M9", 156.000, 566.000],
  ["M9", 164.000, 594.000],
  ["M9", 164.000, 600.000],
  ["M9", 164.000, 606.000],
  ["M9", 156.000, 594.000],
  ["M9", 156.000, 600.000],
  ["M9", 156.000, 606.000],
  ["M9", 204.000, 34.000],
  ["M9", 204.000, 40.000],
  ["M9", 204.000, 46.000],
  ["M9", 196.000, 34.000],
  ["M9", 196.000, 40.000],
  ["M9", 196.000, 46.000],
  ["M9", 204.000, 74.000],
  ["M9", 204.000, 80.000],
  ["M9", 204.000, 86.000],
  ["M9", 196.000, 74.000],
  ["M9", 196.000, 80.000],
  ["M9", 196.000, 86.000],
  ["M9", 204.000, 114.000],
  ["M9", 204.000, 120.000],
  ["M9", 204.000, 126.000],
  ["M9", 196.000, 114.000],
  ["M9", 196.000, 120.000],
  ["M9", 196.000, 126.000],
  ["M9", 204.000, 154.000],
  ["M9", 204.000, 160.000],
  ["M9", 204.000, 166.000],
  ["M9", 196.000, 154.000],
  ["M9", 196.000, 160.000],
  ["M9", 196.000, 166.000],
  ["M9", 204.000, 194.000],
  ["M9", 204.000, 200.000],
  ["M9", 204.000, 206.000],
  ["M9", 196.000, 194.000],
  ["M9", 196.000, 200.000],
  ["M9", 196.000, 206.000],
  ["M9", 204.000, 234.000],
  ["M9", 204.000, 240.000],
  ["M9", 204.000, 246.000],
  ["M9", 196.000, 234.000],
  ["M9", 196.000, 240.000],
  ["M9", 196.000, 246.000],
  ["M9", 204.000, 274.000],
  ["M9", 204.000, 280.000],
  ["M9", 204.000, 286.000],
  ["M9", 196.000, 274.000],
  ["M9", 196.000, 280.000],
  ["M9", 196.000, 286.000],
  ["M9", 204.000, 314.000],
  ["M9", 204.000, 320.000],
  ["M9", 204.000, 326.000],
  ["M9", 196.000, 314.000],
  ["M9", 196.000, 320.000],
  ["M9", 196.000, 326.000],
  ["M9", 204.000, 354.000],
  ["M9", 204.000, 360.000],
  ["M9", 204.000, 366.000],
  ["M9", 196.000, 354.000],
  ["M9", 196.000, 360.000],
  ["M9", 196.000, 366.000],
  ["M9", 204.000, 394.000],
  ["M9", 204.000, 400.000],
  ["M9", 204.000, 406.000],
  ["M9", 196.000, 394.000],
  ["M9", 196.000, 400.000],
  ["M9", 196.000, 406.000],
  ["M9", 204.000, 434.000],
  ["M9", 204.000, 440.000],
  ["M9", 204.000, 446.000],
  ["M9", 196.000, 434.000],
  ["M9", 196.000, 440.000],
  ["M9", 196.000, 446.000],
  ["M9", 204.000, 474.000],
  ["M9", 204.000, 480.000],
  ["M9", 204.000, 486.000],
  ["M9", 196.000, 474.000],
  ["M9", 196.000, 480.000],
  ["M9", 196.000, 486.000],
  ["M9", 204.000, 514.000],
  ["M9", 204.000, 520.000],
  ["M9", 204.000, 526.000],
  ["M9", 196.000, 514.000],
  ["M9", 196.000, 520.000],
  ["M9", 196.000, 526.000],
  ["M9", 204.000, 554.000],
  ["M9", 204.000, 560.000],
  ["M9", 204.000, 566.000],
  ["M9", 196.000, 554.000],
  ["M9", 196.000, 560.000],
  ["M9", 196.000, 566.000],
  ["M9", 204.000, 594.000],
  ["M9", 204.000, 600.000],
  ["M9", 204.000, 606.000],
  ["M9", 196.000, 594.000],
  ["M9", 196.000, 600.000],
  ["M9", 196.000, 606.000],
  ["M9", 244.000, 34.000],
  ["M9", 244.000, 40.000],
  ["M9", 244.000, 46.000],
  ["M9", 236.000, 34.000],
  ["M9", 236.000, 40.000],
  ["M9", 236.000, 46.000],
  ["M9", 244.000, 74.000],
  ["M9", 244.000, 80.000],
  ["M9", 244.000, 86.000],
  ["M9", 236.000, 74.000],
  ["M9", 236.000, 80.000],
  ["M9", 236.000, 86.000],
  ["M9", 244.000, 114.000],
  ["M9", 244.000, 120.000],
  ["M9", 244.000, 126.000],
  ["M9", 236.000, 114.000],
  ["M9", 236.000, 120.000],
  ["M9", 236.000, 126.000],
  ["M9", 244.000, 154.000],
  ["M9", 244.000, 160.000],
  ["M9", 244.000, 166.000],
  ["M9", 236.000, 154.000],
  ["M9", 236.000, 160.000],
  ["M9", 236.000, 166.000],
  ["M9", 244.000, 194.000],
  ["M9", 244.000, 200.000],
  ["M9", 244.000, 206.000],
  ["M9", 236.000, 194.000],
  ["M9", 236.000, 200.000],
  ["M9", 236.000, 206.000],
  ["M9", 244.000, 234.000],
  ["M9", 244.000, 240.000],
  ["M9", 244.000, 246.000],
  ["M9", 236.000, 234.000],
  ["M9", 236.000, 240.000],
  ["M9", 236.000, 246.000],
  ["M9", 244.000, 274.000],
  ["M9", 244.000, 280.000],
  ["M9", 244.000, 286.000],
  ["M9", 236.000, 274.000],
  ["M9", 236.000, 280.000],
  ["M9", 236.000, 286.000],
  ["M9", 244.000, 314.000],
  ["M9", 244.000, 320.000],
  ["M9", 244.000, 326.000],
  ["M9", 236.000, 314.000],
  ["M9", 236.000, 320.000],
  ["M9", 236.000, 326.000],
  ["M9", 244.000, 354.000],
  ["M9", 244.000, 360.000],
  ["M9", 244.000, 366.000],
  ["M9", 236.000, 354.000],
  ["M9", 236.000, 360.000],
  ["M9", 236.000, 366.000],
  ["M9", 244.000, 394.000],
  ["M9", 244.000, 400.000],
  ["M9", 244.000, 406.000],
  ["M9", 236.000, 394.000],
  ["M9", 236.000, 400.000],
  ["M9", 236.000, 406.000],
  ["M9", 244.000, 434.000],
  ["M9", 244.000, 440.000],
  ["M9", 244.000, 446.000],
  ["M9", 236.000, 434.000],
  ["M9", 236.000, 440.000],
  ["M9", 236.000, 446.000],
  ["M9", 244.000, 474.000],
  ["M9", 244.000, 480.000],
  ["M9", 244.000, 486.000],
  ["M9", 236.000, 474.000],
  ["M9", 236.000, 480.000],
  ["M9", 236.000, 486.000],
  ["M9", 244.000, 514.000],
  ["M9", 244.000, 520.000],
  ["M9", 244.000, 526.000],
  ["M9", 236.000, 514.000],
  ["M9", 236.000, 520.000],
  ["M9", 236.000, 526.000],
  ["M9", 244.000, 554.000],
  ["M9", 244.000, 560.000],
  ["M9", 244.000, 566.000],
  ["M9", 236.000, 554.000],
  ["M9", 236.000, 560.000],
  ["M9", 236.000, 566.000],
  ["M9", 244.000, 594.000],
  ["M9", 244.000, 600.000],
  ["M9", 244.000, 606.000],
  ["M9", 236.000, 594.000],
  ["M9", 236.000, 600.000],
  ["M9", 236.000, 606.000],
  ["M9", 284.000, 34.000],
  ["M9", 284.000, 40.000],
  ["M9", 284.000, 46.000],
  ["M9", 276.000, 34.000],
  ["M9", 276.000, 40.000],
  ["M9", 276.000, 46.000],
  ["M9", 284.000, 74.000],
  ["M9", 284.000, 80.000],
  ["M9", 284.000, 86.000],
  ["M9", 276.000, 74.000],
  ["M9", 276.000, 80.000],
  ["M9", 276.000, 86.000],
  ["M9", 284.000, 114.000],
  ["M9", 284.000, 120.000],
  ["M9", 284.000, 126.000],
  ["M9", 276.000, 114.000],
  ["M9", 276.000, 120.000],
  ["M9", 276.000, 126.000],
  ["M9", 284.000, 154.000],
  ["M9", 284.000, 160.000],
  ["M9", 284.000, 166.000],
  ["M9", 276.000, 154.000],
  ["M9", 276.000, 160.000],
  ["M9", 276.000, 166.000],
  ["M9", 284.000, 194.000],
  ["M9", 284.000, 200.000],
  ["M9", 284.000, 206.000],
  ["M9", 276.000, 194.000],
  ["M9", 276.000, 200.000],
  ["M9", 276.000, 206.000],
  ["M9", 284.000, 234.000],
  ["M9", 284.000, 240.000],
  ["M9", 284.000, 246.000],
  ["M9", 276.000, 234.000],
  ["M9", 276.000, 240.000],
  ["M9", 276.000, 246.000],
  ["M9", 284.000, 274.000],
  ["M9", 284.000, 280.000],
  ["M9", 284.000, 286.000],
  ["M9", 276.000, 274.000],
  ["M9", 276.000, 280.000],
  ["M9", 276.000, 286.000],
  ["M9", 284.000, 314.000],
  ["M9", 284.000, 320.000],
  ["M9", 284.000, 326.000],
  ["M9", 276.000, 314.000],
  ["M9", 276.000, 320.000],
  ["M9", 276.000, 326.000],
  ["M9", 284.000, 354.000],
  ["M9", 284.000, 360.000],
  ["M9", 284.000, 366.000],
  ["M9", 276.000, 354.000],
  ["M9", 276.000, 360.000],
  ["M9", 276.000, 366.000],
  ["M9", 284.000, 394.000],
  ["M9", 284.000, 400.000],
  ["M9", 284.000, 406.000],
  ["M9", 276.000, 394.000],
  ["M9", 276.000, 400.000],
  ["M9", 276.000, 406.000],
  ["M9", 284.000, 434.000],
  ["M9", 284.000, 440.000],
  ["M9", 284.000, 446.000],
  ["M9", 276.000, 434.000],
  ["M9", 276.000, 440.000],
  ["M9", 276.000, 446.000],
  ["M9", 284.000, 474.000],
  ["M9", 284.000, 480.000],
  ["M9", 284.000, 486.000],
  ["M9", 276.000, 474.000],
  ["M9", 276.000, 480.000],
  ["M9", 276.000, 486.000],
  ["M9", 284.000, 514.000],
  ["M9", 284.000, 520.000],
  ["M9", 284.000, 526.000],
  ["M9", 276.000, 514.000],
  ["M9", 276.000, 520.000],
  ["M9", 276.000, 526.000],
  ["M9", 284.000, 554.000],
  ["M9", 284.000, 560.000],
  ["M9", 284.000, 566.000],
  ["M9", 276.000, 554.000],
  ["M9", 276.000, 560.000],
  ["M9", 276.000, 566.000],
  ["M9", 284.000, 594.000],
  ["M9", 284.000, 600.000],
  ["M9", 284.000, 606.000],
  ["M9", 276.000, 594.000],
  ["M9", 276.000, 600.000],
  ["M9", 276.000, 606.000]
]

# drivers and loads of the ports, as the constraints set them
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "bus_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "m_axi_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cfg_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "req_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rsp_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "bus_in_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "bus_out_*"
load_ff = 4

# the bus carries no shift-mode data, so its pins get the scan period's relaxed budget there
[[timing.port]]
name = "bus_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "bus_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# scan and test pins, timed like the east interface in function and at the scan period in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_L"

# every other data pin is timed at the scan period in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
