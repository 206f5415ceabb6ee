run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place-first,placement,-223.0,-18974.7,-7.6,1,,13324.4
place-first-reset-untimed,placement,36.8,0.0,23.7,,,13332.5
place-one-carrier,placement,-482.7,-37179.6,0.7,2,,10870.6
place-one-carrier-reset-untimed,placement,43.3,0.0,23.3,0,,
synthesis-first,synthesis,-496.5,-60992.5,-42.5,,,12495.5
place-reset-bypass,placement,40.6,0.0,3.2,2,,11175.8
route-first,routed,39.0,0.0,10.3,0,0,11890.2
route-sized,routed,43.1,0.0,8.0,17,0,11784.2
