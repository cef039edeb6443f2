# stil_chain_length.sed : chain 8 declared one flop short
/^  ScanChain "chain_8" {$/,/^  }$/ s/^    ScanLength 240;$/    ScanLength 239;/
