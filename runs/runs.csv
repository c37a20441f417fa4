record,commit,level,stage reached,clk_core WNS (ns),clk_core TNS (ns),clk_pon WNS (ns),hold WNS (ns),overflow,DRC,core area (um2),cells
First synthesis,bde6d36,port_scheduler,synthesis (128 bins),,,,,,,,"35,464"
First synthesis,ed3a202,port_scheduler,synthesis (64 bins),,,,,,,,"21,549"
First synthesis,c592fcf,upstream_shaper,synthesis,,,,,,,,"5,380"
Partition placement at 128 bins,f514642,port_scheduler,placement (not timing-driven),-17.76,-16825.9,-1.04,,,,"1,401,600",
Partition placement at 128 bins,f514642,port_scheduler,placement (timing-driven),-3.5,,+0.19,,,,"1,401,600",
Partition placement at 128 bins,32b7e4b,port_scheduler,placement with repair,-0.032,-0.142,+0.305,,,,"1,401,600","29,784"
Top placement trial,5f136d0,upstream_shaper,placement before repair,-5.323,-408.9,+0.359,,,,"8,712,386","7,429"
Top placement trial,5f136d0,upstream_shaper,placement with repair,-2.272,-171.0,+0.359,,,,"8,712,386","7,429"
Partition placement at 64 bins,ed3a202,port_scheduler,placement before repair,-0.665,-126.7,+0.334,,,,,
Partition placement at 64 bins,e309a5b,port_scheduler,placement before repair,+0.173,0,+1.310,,,,"1,176,072","22,678"
Partition placement at 64 bins,e309a5b,port_scheduler,placement with repair,+0.154,0,+1.311,,,,"1,176,072","22,678"
Top placement,97e4675,upstream_shaper,placement before repair,+1.486,0,+1.441,,,,"7,859,778","7,963"
Top placement,97e4675,upstream_shaper,placement with repair,+1.473,0,+1.441,,,,"7,859,778","7,963"
Partition first full pass,f3373a2,port_scheduler,detailed route (flow),+0.013,0,+0.605,+0.050,0,0,"1,176,072","25,587"
Partition first full pass,f3373a2,port_scheduler,sign-off,-0.411,-12.76,,+0.045,0,0,"1,176,072","25,587"
Top first full pass,6e1dac5,upstream_shaper,global route,+0.606,0,-3.068,+0.101,0,,"7,859,778","10,396"
Top first full pass,6e1dac5,upstream_shaper,detailed route (flow),+1.065,0,-2.312,-0.071,0,0,"7,859,778","10,396"
Partition second pass,6e1dac5,port_scheduler,detailed route (flow),+0.228,0,+1.181,+0.058,0,0,"1,176,072","25,252"
Partition second pass,6e1dac5,port_scheduler,sign-off,+0.171,0,,+0.054,0,0,"1,176,072","25,252"
Partition third pass,37e7792,port_scheduler,global route,+0.207,0,+0.370,+0.097,0,,"1,176,072","25,402"
Partition third pass,37e7792,port_scheduler,detailed route (flow),+0.309,0,+0.541,+0.023,0,0,"1,176,072","25,407"
Partition third pass,37e7792,port_scheduler,sign-off,+0.148,0,,+0.090,0,0,"1,176,072","25,407"
Top second pass,37e7792,upstream_shaper,global route,0.000,0,+0.339,+0.100,0,,"7,859,778","10,066"
Top second pass,37e7792,upstream_shaper,detailed route (flow),0.000,0,+0.156,+0.053,0,0,"7,859,778","10,215"
Top second pass,37e7792,upstream_shaper,sign-off,+0.097,0,,+0.092,0,,"7,859,778","10,215"
Top third pass,c382966,upstream_shaper,detailed route (flow),0.000,0,+0.114,+0.048,0,0,"7,859,778","10,616"
Top fourth pass,1d6d159,upstream_shaper,detailed route (flow),0.000,0,0.000,+0.042,0,0,"7,859,778","10,964"
Top fifth pass,e95a628,upstream_shaper,global route,0.000,0,+0.189,+0.101,0,,"7,859,778","10,819"
Top fifth pass,e95a628,upstream_shaper,detailed route (flow),0.000,0,+0.077,+0.059,0,0,"7,859,778","10,974"
Top fifth pass,e95a628,upstream_shaper,sign-off,0.000,0,,+0.058,0,0,"7,859,778","10,974"
Partition reset share trial,04ce6fe with the trial's constraints,port_scheduler,sign-off,+0.237,0,,+0.087,0,0,"1,176,072","25,467"
Partition fourth pass,f90c5ad,port_scheduler,detailed route (flow),+0.345,0,+0.387,+0.024,0,0,"1,176,072","25,482"
Partition fourth pass,f90c5ad,port_scheduler,sign-off,+0.228,0,,+0.089,0,0,"1,176,072","25,482"
Whole rebuild,6e78705,port_scheduler,global route,+0.179,0,+0.267,+0.097,0,,"1,176,072","25,316"
Whole rebuild,6e78705,port_scheduler,detailed route (flow),+0.223,0,+0.460,+0.047,0,0,"1,176,072","25,324"
Whole rebuild,6e78705,port_scheduler,sign-off,+0.165,0,,+0.096,0,0,"1,176,072","25,324"
Whole rebuild,6e78705,upstream_shaper,global route,0.000,0,+0.088,+0.106,0,,"7,859,778","10,844"
Whole rebuild,6e78705,upstream_shaper,detailed route (flow),0.000,0,+0.238,+0.043,0,0,"7,859,778","10,995"
Whole rebuild,6e78705,upstream_shaper,sign-off,0.000,0,,+0.034,0,0,"7,859,778","10,995"
Derivative at 128 bins,e010476,port_scheduler,placement before repair,-0.333,-26.711,+0.262,,,,"1,362,553",
Derivative at 128 bins,e010476,port_scheduler,sign-off (first pass),+0.115,0,,+0.074,,0,"1,362,553","32,331"
Derivative at 128 bins,ace8dc9,port_scheduler,sign-off (second pass),-0.313,-0.313,,,,,"1,362,553",
Derivative at 128 bins,ca88768,port_scheduler,sign-off (third pass),-0.009,-0.009,,,,,"1,362,553",
Derivative at 128 bins,3e9b7cb,port_scheduler,detailed route and ECO (flow),+0.333,0,+0.061,+0.060,,0,"1,362,553","32,312"
Derivative at 128 bins,3e9b7cb,port_scheduler,sign-off (fourth pass),+0.269,0,,+0.082,,0,"1,362,553","32,312"
Derivative at 128 bins,e010476,upstream_shaper,sign-off (first pass),,,-0.069,,,0,"8,932,396",
Derivative at 128 bins,3e9b7cb,upstream_shaper,detailed route and ECO (flow),0.000,0,-0.123,-0.288,,0,"8,932,396","11,502"
Derivative at 128 bins,5509211,upstream_shaper,detailed route and ECO (flow; sixth pass),0.000,0,-0.038,+0.101,,0,"8,932,396","11,297"
Derivative at 128 bins,5509211,port_scheduler,sign-off (release run),+0.269,0,,+0.082,,0,"1,362,553","32,312"
Derivative at 128 bins,5509211,upstream_shaper,sign-off (release run),0.000,0,,+0.031,,0,"8,932,396","11,297"
Derivative at 128 bins,434b680,port_scheduler,sign-off (release 1.1 run),+0.269,0,,+0.082,,0,"1,362,553","32,312"
Derivative at 128 bins,434b680,upstream_shaper,sign-off (release 1.1 run),0.000,0,,+0.031,,0,"8,932,396","11,297"
Release 1.2,ab68817,port_scheduler,sign-off (failed electrical),+0.233,0,,+0.059,,0,"1,176,072",
Release 1.2,ab68817,upstream_shaper,sign-off (failed electrical),+0.464,0,,+0.105,,0,"7,859,778","10,958"
Release 1.2,65f39d1,port_scheduler,sign-off (release 1.2 run; layout of 14397c9),+0.004,0,,+0.055,,0,"1,176,072","26,063"
Release 1.2,65f39d1,port_scheduler_128,sign-off (release 1.2 run; layout of 14397c9),+0.224,0,,+0.056,,0,"1,362,553","32,708"
Release 1.2,65f39d1,upstream_shaper,sign-off (release 1.2 run; layout of e3988b7),+0.497,0,,+0.107,,0,"7,859,778","11,004"
Release 1.2,65f39d1,upstream_shaper_128,sign-off (release 1.2 run; layout of e3988b7),+0.426,0,,+0.090,,0,"8,932,396","11,253"
Release 1.3,2f165da,port_scheduler,sign-off (failed slack),-0.040,-0.116,,+0.065,,0,"1,176,072","26,186"
Release 1.3,2f165da,port_scheduler_128,sign-off,+0.314,0,,+0.082,,0,"1,362,553","33,335"
Release 1.3,2f165da,upstream_shaper_128,sign-off (strict antenna failed),+0.407,0,,+0.107,,0,"8,932,396","11,326"
Release 1.3,5ee3eab,port_scheduler,sign-off (release 1.3 run; layout of 7996dbc),+0.305,0,,+0.065,,0,"1,176,072","26,188"
Release 1.3,5ee3eab,port_scheduler_128,sign-off (release 1.3 run; layout of f67fd9f),+0.314,0,,+0.082,,0,"1,362,553","33,335"
Release 1.3,5ee3eab,upstream_shaper,sign-off (release 1.3 run; layout of 4e65bb0),+0.220,0,,+0.097,,0,"7,859,778","11,096"
Release 1.3,5ee3eab,upstream_shaper_128,sign-off (release 1.3 run; layout of 4e65bb0),+0.407,0,,+0.108,,0,"8,932,396","11,418"
Release 1.4,d2884e4,upstream_shaper_128,sign-off (capacitance failed),+0.328,0,,+0.091,,0,"8,932,396","11,346"
Release 1.4,3923cb7,port_scheduler,sign-off (release 1.4 run; layout of d2884e4),+0.294,0,,+0.076,,0,"1,176,072","26,366"
Release 1.4,3923cb7,port_scheduler_128,sign-off (release 1.4 run; layout of d2884e4),+0.223,0,,+0.070,,0,"1,362,553","33,226"
Release 1.4,3923cb7,upstream_shaper,sign-off (release 1.4 run),+0.173,0,,+0.078,,0,"7,859,778","11,102"
Release 1.4,3923cb7,upstream_shaper_128,sign-off (release 1.4 run),+0.327,0,,+0.090,,0,"8,932,396","11,358"
