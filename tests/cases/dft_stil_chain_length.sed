# chain 8 declared ten times its length, whatever the length is
/^  ScanChain "chain_8" {$/,/^  }$/ s/^    ScanLength \([0-9]*\);$/    ScanLength \10;/
