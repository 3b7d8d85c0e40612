run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
floorplan-notch-corner,ea114fc,floorplan,,,,,,26076,61799
floorplan-two-halos,ea114fc,floorplan,,,,,,26046,60749
place-first,ea114fc,place,22.0,0.0,-13.2,0.099,,26425,63768
cts-hold-margin-15,5468051,cts,12.1,0.0,-0.2,,,,
cts-hold-margin-5,5468051,cts,12.1,0.0,5.8,,,26891,
route-first,5468051,eco,29.9,0.0,5.9,0,0,27069,
route-first-signoff,5468051,signoff-timing,34.8,0.0,-28.6,0,0,27069,
route-second,7ee521d,eco,12.6,0.0,8.3,0,0,27088,71367
signoff-full,7ee521d,signoff,49.7,0.0,8.5,0,0,27088,71367
ir-grid,82a33d5,eco,19.2,0.0,8.8,0,0,27103,72167
signoff-ir-grid,82a33d5,signoff,59.7,0.0,7.2,0,0,27103,72167
signoff-pass,69826d3,signoff,59.7,0.0,7.2,0,0,27103,72167
hold-memory-taps,6d65362,eco,15.0,0.0,9.8,0,,26796,63769
hold-scan-order,6d65362,eco,66.1,0.0,8.6,0,,26602,60845
hold-scan-order-timing,6d65362,signoff-timing,63.4,0.0,8.5,0,,26602,60845
release-1.0,e6664a8,signoff,35.9,0.0,9.1,0,86088,26608,61148
drc-former-grid,7e674bf,signoff-drc,63.4,0.0,8.5,0,124407,,
drc-grid-m5-bar,accd79e,signoff-drc,35.9,0.0,9.1,0,86088,,
ir-column,e6664a8,ir-column,,,,,,,
release-1.0-tag,11e4479,signoff,35.9,0.0,9.1,0,86088,26608,61148
activation-first-splice,24aedb9,eco-route,-21.1,-21.1,8.8,,,,
activation-signoff-first,24aedb9,signoff,35.9,0.0,6.9,0,86882,,61478
release-1.0-rebuilt,1e290c2,signoff,35.9,0.0,9.1,0,86088,26608,61148
release-1.1,1e290c2,signoff,35.9,0.0,6.9,0,87021,26646,61454
ir-column-activation,1e290c2,ir-column,,,,,,,
equiv-choices-try1,f5da2da,equiv,,,,,,,
equiv-choices-try2,f5da2da,equiv,,,,,,,
activation-signoff-1.2-first,058eea2,signoff,,,9.1,,,,61446
release-1.2-rebuilt,5ed98b9,signoff,35.9,0.0,9.1,0,86088,,61148
release-1.2,5ed98b9,signoff,35.9,0.0,9.1,0,86608,,61446
ir-column-activation,5ed98b9,ir-column,,,,,,,
ci-release-1.2,021df73,ci,,,,,,,
activation-1.1-rebuilt,1e290c2,activation,,,,,,,
release-1.2-second,021df73,signoff,35.9,0.0,9.1,0,86608,,61446
ci-release-1.2-records,ce79c58,ci,,,,,,,
gating-cts-lvt,df349ac,cts,25.2,0.0,6.1,,,26245,
gating-cts-split-slvt,004cf92,cts,22.0,0.0,5.6,,,26016,
release-2.0-dev,03b9b3a,eco,26.8,0.0,9.9,0,0,26332,
release-2.0-dev-signoff,03b9b3a,signoff,33.5,0.0,9.7,0,86370,,56688
power-recover-margin-20,03b9b3a,eco,26.8,0.0,9.9,0,,,
power-recover-margin-5,03b9b3a,eco,26.8,0.0,9.9,0,,,
power-leaf-clusters-40,03b9b3a,eco,27.3,0.0,10.5,0,,,
release-2.0,19a3bf3,signoff,33.5,0.0,9.7,0,86370,26332,56688
ir-column-2.0,19a3bf3,ir-column,,,,,,,
ci-release-2.0,19a3bf3,ci,,,,,,,
memory-gates-nested,c3b4e57,cts,-34.7,,-120.1,,,,
memory-gates-trunk-stubs,4376e12,eco,18.3,0.0,10.6,0,,26395,
release-2.1-development,1274f95,signoff,91.6,0.0,9.6,0,87701,26388,56605
release-2.1,2901091,signoff,91.6,0.0,9.6,0,87701,26377,56605
ci-release-2.1,3de97c7,ci,,,,,,,
ir-column-2.1,2901091,ir-column,,,,,,,
ci-records-2.1,a7e095e,ci,,,,,,,
release-2.2-development,6e1a6a7,signoff,32.4,0.0,9.1,0,,,
grt-release-2.2-development,6e1a6a7,grt,,,,17,,,
release-2.2-first,90991ca,signoff,31.3,0.0,9.8,0,84308,26446,55407
grt-release-2.2,f860cc1,grt,26.1,0.0,5.3,56,,,
release-2.2,f860cc1,signoff,31.3,0.0,9.8,0,84308,26446,55407
ci-release-2.2,7cf3914,ci,,,,,,,
ir-column-2.2,f860cc1,ir-column,,,,,,,
ci-records-2.2,604c13e,ci,,,,,,,
grt-release-2.3,269b90e,grt,25.3,0.0,8.5,39,,,
release-2.3,269b90e,signoff,32.7,0.0,10.0,0,83929,26478,55328
ci-release-2.3,11449c7,ci,,,,,,,
ir-column-2.3,269b90e,ir-column,,,,,,,
ci-checks,ac1515c,ci,,,,,,,
signoff-checks,7336af1,signoff,32.7,0.0,10.0,0,83929,26478,55328
ci-checks-final,0677388,ci,,,,,,,
