# stil_strobe_early.sed : scan_out strobed 5 ns after the falling edge
s/^      "all_outputs" { LHX { '0ns' X; '7.5ns' L\/H\/X; } }$/      "all_outputs" { LHX { '0ns' X; '4ns' L\/H\/X; } }/
