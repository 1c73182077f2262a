run,level,lanes,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
001,je_slice,2,synthesis,20,,,,,16910,89480,001-first-synthesis.rst
001,je_slice,1,synthesis,16,,,,,12504,57526,001-first-synthesis.rst
001,je_top,1,synthesis,6,,,,,7733,41341,001-first-synthesis.rst
002,je_slice,1,placement,30.0,0.0,-12.2,,,14137,60547,
002,je_top,1,placement,3.1,0.0,25.7,,,148952,47202,
003,je_slice,1,routed,28.5,0.0,5.3,,0,14859,,
003,je_top,1,global route,-133.6,-5455.1,-35.5,5% of die over capacity (up to 144%),,150245,,
004,je_slice,1,sign-off,30.0,0.0,5.5,,0,11882,,004-slice-signoff.rst
005,je_top,1,routed,-3.3,-3.3,6.4,,0,149689,,
