# views_pin_removed.sed : a Liberty view without the hit output
/^    pin("hit") {$/,/^    }$/d
