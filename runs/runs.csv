run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
floorplan-notch-corner,ea114fc,floorplan,,,,,,26076,61799
floorplan-two-halos,ea114fc,floorplan,,,,,,26046,60749
place-first,ea114fc,place,22.0,0.0,-13.2,0.099,,26425,63768
