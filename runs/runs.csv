run,level,stage,placed_wns_ps,placed_tns_ps,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,record
p1,acl_port,global route,-586.5,-98654.5,-585.5,-184454.7,-13.2,21925,,,,acl_port_floorplan.rst
p2,acl_port,global route,-541.8,-130228.6,-732.9,-548782.8,3.2,215628,,,,acl_port_floorplan.rst
p3,acl_port,global route,38.3,0.0,-176.8,-3778.7,1.8,1958,,,,acl_port_floorplan.rst
p4,acl_port,global route,31.2,0.0,-65.8,-294.3,1.2,4956,,,,acl_port_floorplan.rst
p5,acl_port,global route,28.6,0.0,-40.6,-53.6,2.5,921,,,,acl_port_floorplan.rst
p6,acl_port,global route,16.4,0.0,-6.9,-9.9,2.7,1060,,,,acl_port_floorplan.rst
p7,acl_port,global route,28.1,0.0,-84.7,-207.7,2.1,1390,,4423,33423,acl_port_floorplan.rst
t1,groningen_acl,global route,-323.9,-2443.8,-290.5,-2056.0,-39.4,1,,,,groningen_acl_floorplan.rst
t2,groningen_acl,global route,-339.3,-3365.5,-282.8,-3217.9,-38.9,,,,,groningen_acl_floorplan.rst
t3,groningen_acl,global route,-281.5,-2275.1,-226.8,-1914.4,-37.3,2,,,,groningen_acl_floorplan.rst
t4,groningen_acl,global route,-3398.8,-13791.8,-3398.5,-11760.9,-38.5,15,,,,groningen_acl_floorplan.rst
t5,groningen_acl,placement,,,,,,,,,,groningen_acl_floorplan.rst
t6,groningen_acl,global route,-3398.1,-20598.3,-3398.1,-15911.8,-26.9,3,,,,groningen_acl_floorplan.rst
t7,groningen_acl,global route,-3398.9,-16876.6,-3398.3,-13196.0,-52.9,0,,2834.1,19332,groningen_acl_floorplan.rst
r1,acl_port,detailed route,,,33.1,0.0,12.0,168,14,4864,35958,acl_port_route.rst
r2,acl_port,final,,,22.0,0.0,9.3,,0,4538,31210,acl_port_route.rst
r5,acl_port,final,,,18.6,0.0,13.0,67,0,4534,31239,acl_port_route.rst
r6,acl_port,final,3.1,0.0,-12.7,-235.2,7.3,1862,0,5319,34197,acl_port_route.rst
r7,acl_port,final,3.1,0.0,0.1,0.0,13.4,1862,0,5352,34857,acl_port_route.rst
r8,acl_port,final,3.1,0.0,10.6,0.0,13.5,,0,5259,34041,acl_port_route.rst
r9,acl_port,final,27.8,0.0,1.9,0.0,12.0,1692,0,5236,33895,acl_port_route.rst
r10,acl_port,final,,,17.8,0.0,5.9,,0,5270,34309,acl_port_route.rst
r11,acl_port,final,26.0,0.0,-2.6,-2.6,13.3,1804,0,5218,33565,acl_port_route.rst
r12,acl_port,final,26.0,0.0,8.9,0.0,13.3,1804,0,5228,33737,acl_port_route.rst
r13,acl_port,final,14.8,0.0,4.6,0.0,12.6,2081,0,5216,33685,acl_port_route.rst
r14,acl_port,final,25.8,0.0,7.3,0.0,13.0,2047,0,5266,34358,acl_port_route.rst
t8,groningen_acl,final,,,-527.7,-10944.8,-55.0,4,0,3320,24231,groningen_acl_route.rst
t9,groningen_acl,final,,,-519.0,-11076.9,-114.7,,0,3305,24298,groningen_acl_route.rst
t10,groningen_acl,final,,,-533.2,-9075.4,-4.0,2,0,3624,26571,groningen_acl_route.rst
t11,groningen_acl,final,,,-538.1,-9564.3,-0.3,1,0,3666,28128,groningen_acl_route.rst
t12,groningen_acl,final,,,-539.8,-9501.1,2.1,2,0,3566,27063,groningen_acl_route.rst
r15,acl_port,final,25.8,0.0,3.3,0.0,13.4,2047,0,5245,34109,acl_port_signoff.rst
t13,groningen_acl,final,,,47.6,0.0,12.8,,0,,,groningen_acl_signoff.rst
t14,groningen_acl,final,,,34.1,0.0,7.5,,0,3671,28457,groningen_acl_signoff.rst
t15,groningen_acl,final,,,50.9,0.0,-1.5,,0,3588,,groningen_acl_signoff.rst
t16,groningen_acl,final,,,28.9,0.0,4.3,,,3647,,groningen_acl_signoff.rst
t17,groningen_acl,final,,,36.8,0.0,8.0,,0,3657,,groningen_acl_signoff.rst
r16,acl_port,final,,,5.4,0.0,13.2,,0,5296,35293,release_1.0.rst
t18,groningen_acl,final,,,26.2,0.0,11.9,,0,3593,27131,release_1.0.rst
r17,acl_port,final,,,7.1,0.0,12.1,,0,5301,35488,groningen_acl_signoff.rst
t19,groningen_acl,final,,,20.1,0.0,14.3,,0,3740,28620,release_1.1.rst
e1,groningen_acl,ECO route,,,-14.6,-70.9,14.6,,0,,,groningen_acl_eco.rst
e2,groningen_acl,ECO final,,,16.5,0.0,14.4,,0,,,groningen_acl_eco.rst
e3,groningen_acl,ECO final,,,14.8,0.0,14.4,,0,3800,29335,groningen_acl_eco.rst
r18,acl_port,final,,,15.4,0.0,12.1,,0,5379,35941,acl_port_route.rst
t20,groningen_acl,final,,,14.4,0.0,13.4,,,3766,,groningen_acl_route.rst
e4,groningen_acl,ECO final,,,15.0,0.0,13.4,,0,3829,30340,groningen_acl_route.rst
e5,groningen_acl,ECO final,,,3.9,0.0,8.1,,,,,groningen_acl_route.rst
r19a,acl_port,global route,,,-369.8,-68200.0,-207.5,,,,,acl_port_route.rst
r19,acl_port,final,,,12.7,0.0,12.3,,0,5381,35946,acl_port_route.rst
t22,groningen_acl,final,,,16.5,0.0,9.9,,,,,groningen_acl_route.rst
e6,groningen_acl,ECO final,,,14.2,0.0,12.5,,0,3831,29784,groningen_acl_route.rst
r20a,acl_port,detailed route (stopped),,,-261.1,-18400.3,-328.5,,,,,acl_port_route.rst
r20,acl_port,final,,,7.0,0.0,10.8,,0,5440,35440,acl_port_route.rst
t23,groningen_acl,final,,,20.6,0.0,14.5,,,,,groningen_acl_route.rst
e7,groningen_acl,ECO final,,,17.4,0.0,14.5,,,,,groningen_acl_route.rst
t24,groningen_acl,route repair,,,-197.9,-1570.7,14.4,,,,,groningen_acl_route.rst
t25,groningen_acl,route repair,,,-208.3,-1595.1,12.9,,,,,groningen_acl_route.rst
t26,groningen_acl,final,,,13.8,0.0,0.2,,,,,groningen_acl_route.rst
e8,groningen_acl,ECO final,,,19.1,0.0,6.5,,0,4430,33197,groningen_acl_route.rst
