run,level,ways,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
trial_synthesis,uoc_way,,synthesis,-53,-20.6,,,,4567.0,8251
trial_synthesis,miyako_uoc,8,synthesis,-9,0.0,,,,4970.7,35292
trial_synthesis,miyako_uoc,7,synthesis,4,0.0,,,,4716.5,33600
trial_synthesis,miyako_uoc,6,synthesis,-1,-56.4,,,,4429.7,31354
trial_synthesis,miyako_uoc,5,synthesis,-3,0.0,,,,4151.4,29214
way_place_1,uoc_way,,placement,2.0,0,,,,,8255
way_route_1,uoc_way,,routing,-221,,-1.1,0,0,,
way_route_closed,uoc_way,,routing,3.0,0,11.7,0,0,,11977
top_place_1,miyako_uoc,8,placement,-400.6,-139401,,76,,,
top_place_2,miyako_uoc,8,placement,-20.8,-122.8,,27,,,
top_place_3,miyako_uoc,8,placement,-64.6,-14947,,,,,
top_place_4,miyako_uoc,8,placement,-40.9,-89,,4,,,
way_route_m6,uoc_way,,sign-off,4.4,0,9.6,0,0,1747.9,12337
top_route_2,miyako_uoc,8,routing,7.0,,,2,17,,
top_route_3,miyako_uoc,8,sign-off,11.6,,-65.6,5,0,,
top_route_4,miyako_uoc,8,sign-off,-51.3,,4.9,3,0,7677,
top_route_6,miyako_uoc,8,sign-off,8.4,0,2.2,3,0,7469.4,36062
top_close_1,miyako_uoc,8,placement,32.2,0,,,,,
top_close_1b,miyako_uoc,8,placement,-16.1,-60.1,,,,,
top_close_2,miyako_uoc,8,placement,30.4,0,,3,,,
top_close_3,miyako_uoc,8,sign-off,16.6,0,15.3,3,0,7682.5,38881
eco_1_1,miyako_uoc,8,sign-off,18.1,0,15.3,,0,7728.9,39035
scan_patterns_1_2,miyako_uoc,8,test patterns,,,,,,,
way_trial_2_0_place,uoc_way,,placement,-49.2,-11403.7,28.2,,,,
way_trial_2_0,uoc_way,,routing,2.9,0,10.5,0,0,2215.0,15498
top_trial_2_0,miyako_uoc,8,routing,18.8,0,14.9,6,0,7801.1,38946
way_freeze_2_0,uoc_way,,sign-off,3.6,0,10.1,2,0,2250.4,11112
top_freeze_2_0,miyako_uoc,8,sign-off,21.9,0,15.1,,0,7808.9,38938
top_mend_2_0,miyako_uoc,8,sign-off,13.7,0,15.3,4,0,7822.0,38585
top_mend_2_1,miyako_uoc,8,sign-off,14.1,0,15.4,4,0,7726.9,38992
top_mend_2_2,miyako_uoc,8,sign-off,13.7,0,15.3,4,0,7826.8,38992
