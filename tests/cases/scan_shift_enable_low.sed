# expect: scan_out\[[0-9]\] (is [xz]|stays unknown)
# the first scan flop in the netlist takes a constant 0 on SE, so it captures D in shift
/^ SDFH/,/\.SE(/{
  /\.SE(/{
    s/\.SE([^)]*)/.SE(1'b0)/
    :rest
    n
    b rest
  }
}
