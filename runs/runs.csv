run,level,ways,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
trial_synthesis,uoc_way,,synthesis,-53,-20.6,,,,4567.0,8251
trial_synthesis,miyako_uoc,8,synthesis,-9,0.0,,,,4970.7,35292
trial_synthesis,miyako_uoc,7,synthesis,4,0.0,,,,4716.5,33600
trial_synthesis,miyako_uoc,6,synthesis,-1,-56.4,,,,4429.7,31354
trial_synthesis,miyako_uoc,5,synthesis,-3,0.0,,,,4151.4,29214
