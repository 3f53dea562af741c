run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,utilization_pct,record
place_01,detailed placement,0.695,0.000,-0.605,n/a,n/a,,52.20,place_01_kit_views.rst
place_02,detailed placement,0.842,0.000,-0.526,0 (trial global route),n/a,554330,51.82,place_02_placement_timing.rst
