run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
001-first-placement,48fd61d,detailed placement,-0.92,-5.57,-0.56,0 (trial global route),not run,928203,73557,PHASOR_BITS 5 netlist; detector cycle fails
002-delay-mapping,73e6be3,detailed placement,-2.56,-63.49,-0.55,not run,not run,,61281,ABC delay script; products registered; repair_timing strung rebuffer chains on the filter path
003-detector-and-filter,647f3bf,detailed placement,-0.44,-1.79,-0.44,not run,not run,849740 (synthesis),61467,difference back in the detector cycle; Kogge-Stone adders
004-lane-seeds-and-code-copy,7d355aa,detailed placement,-0.26,-0.49,-0.54,not run,not run,1530432 (synthesis with the SRAMs),60632,lanes seeded in their bands; code register per column; ports buffered
005-first-routed,dafff64,routed and signed off (SIGNOFF FAIL),-3.44,-107.8,-0.32,0,0,1873742 (design area after routing),148563 (with fill cells),first full pass; hold cells at SRAM pins with slow slews; ECO did not converge
