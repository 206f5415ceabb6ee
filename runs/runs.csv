run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place-first,placement,-223.0,-18974.7,-7.6,1,,13324.4
place-first-reset-untimed,placement,36.8,0.0,23.7,,,13332.5
place-one-carrier,placement,-266.3,-49845.1,-5.2,1,,11130.9
place-one-carrier-reset-untimed,placement,41.9,0.0,22.0,0,,
synthesis-first,synthesis,-496.5,-60992.5,-42.5,,,12495.5
