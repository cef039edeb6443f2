# stil_pattern_removed.sed : pattern 3 dropped with its load and capture
/^  "pattern 3": Call "load_unload" {$/,/^  "pattern 4": Call "load_unload" {$/ {
  /^  "pattern 4"/!d
}
