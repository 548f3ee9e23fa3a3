run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth-1 pdec_core,synth,,,,,,21229
synth-1 dory_pdec,synth,,,,,,511
synth-2 pdec_core,synth,,,,,,18986
floorplan-1 pdec_core,floorplan,-59.2,-13614.4,,,,19760
place-1 pdec_core,place,-371.8,-419210.8,-14.4,0.10,,19914
place-1 dory_pdec,place,-41.0,-49.6,0.0,0.10,,594
synth-3 pdec_core,synth,,,,,,18990
place-2 pdec_core,place,-335.1,-440141.9,-14.0,0.10,,19893
synth-4 pdec_core,synth,,,,,,11147
synth-4 dory_pdec,synth,,,,,,515
floorplan-2 pdec_core,floorplan,0.0,0.0,,,,11776
place-3 pdec_core,place,0.0,0.0,-14.2,0.10,,11363
place-3 dory_pdec,place,0.0,0.0,0.0,0.10,,555
cts-1 pdec_core,cts,0.0,0.0,-4.5,,,
cts-1 dory_pdec,cts,-63.0,-6423.1,-52.3,,,
place-4 pdec_core,place,163.1,0.0,-14.2,0.10,,11643
place-4 dory_pdec,place,-27.2,-73.6,-9.5,0.10,,576
cts-2 pdec_core,cts,0.0,0.0,,,,
cts-2 dory_pdec,cts,-40.1,-616.1,10.0,,,
route-1 pdec_core,route,-29.9,-29.9,-2.5,0.00,1,12302
route-1 dory_pdec,route,-41.6,-683.0,4.1,0.00,0,645
signoff-1 pdec_core,signoff,-29.9,-29.9,-2.5,,1,12302
signoff-1 dory_pdec,signoff,-41.6,-683.0,4.1,,0,645
floorplan-3 pdec_core narrowed,grt,22.5,,,0.00,,12697
route-2 pdec_core,route,5.2,0.0,10.3,0.00,1,12643
route-2 dory_pdec,route,15.2,0.0,10.8,0.00,0,757
signoff-2 pdec_core,signoff,5.2,0.0,10.3,,1,12643
signoff-2 dory_pdec,signoff,15.2,0.0,10.8,,0,757
route-3 pdec_core,route,-16.4,-16.4,14.7,0.00,0,12642
route-3 dory_pdec,route,49.2,0.0,14.3,0.00,0,737
signoff-3 pdec_core,signoff,4.2,0.0,14.8,,0,12644
signoff-3 dory_pdec,signoff,26.6,0.0,8.3,,0,737
route-4 pdec_core,route,35.0,0.0,13.0,0.00,0,
signoff-5 pdec_core,signoff,28.1,0.0,13.9,,0,12598
signoff-5 dory_pdec,signoff,36.2,0.0,17.6,,0,731
signoff-6 pdec_core,signoff,28.1,0.0,13.9,,0,12598
signoff-6 dory_pdec,signoff,36.2,0.0,17.6,,0,731
signoff-7 pdec_core,signoff,35.9,0.0,14.6,,0,12598
signoff-7 dory_pdec,signoff,19.2,0.0,17.5,,0,733
signoff-8 pdec_core,signoff,35.9,0.0,14.6,,0,12598
signoff-8 dory_pdec,signoff,33.2,0.0,14.5,,0,738
signoff-9 pdec_core,route,8.3,,16.1,,0,
signoff-10 pdec_core,signoff,12.6,0.0,9.3,,0,12622
signoff-10 dory_pdec,signoff,31.9,0.0,13.1,,0,737
cts-4 pdec_core,route,33.8,,6.1,0,0,
signoff-11 pdec_core,signoff,19.6,0.0,12.6,,0,12643
signoff-11 dory_pdec,signoff,20.4,0.0,12.5,,0,733
signoff-12 pdec_core,signoff,19.6,0.0,15.1,,0,12643
signoff-12 dory_pdec,signoff,24.9,0.0,12.4,,0,732
