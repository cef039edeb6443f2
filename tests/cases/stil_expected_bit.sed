# stil_expected_bit.sed : first expected bit of pattern 0 on chain 0 inverted
/^  "pattern 1": Call "load_unload" {$/,/^    "scan_out\[0\]"=/ {
  /^    "scan_out\[0\]"=/ {
    s/^\(    "scan_out\[0\]"=X*\)H/\1L/
    t
    s/^\(    "scan_out\[0\]"=X*\)L/\1H/
  }
}
