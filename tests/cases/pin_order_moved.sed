# pin_order_moved.sed : moves req_valid_in one track north, drops hit, adds spare_in
s/^(req_valid_in,west,M6,req,0),108\.304$/\1,108.368/
/^hit,/d
$ a spare_in,south,M5,control,9,20.000
