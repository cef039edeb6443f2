# first expected bit of the chain test on chain 0 inverted
/^  "chain test unload": Call "load_unload" {$/,/^    "scan_out\[0\]"=/ {
  /^    "scan_out\[0\]"=/ {
    s/^\(    "scan_out\[0\]"=X*\)H/\1L/
    t
    s/^\(    "scan_out\[0\]"=X*\)L/\1H/
  }
}
