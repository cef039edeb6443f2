# stil_scan_enable_low.sed : load_unload shifts with scan_en low
/^  "load_unload" {$/,/^  }$/ s/"scan_en"=1;/"scan_en"=0;/
