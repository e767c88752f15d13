run,level,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),placement overflow,router DRC,cell area (um2),record
place-01,sme_partition,4_place,-104.3,-15841,-3.0,0.10,not routed,6934,place-01.rst
place-02,sme_partition,4_place,-40.7,-18871,20.3,0.10,not routed,6900,place-02.rst
place-03,sme_partition,4_place,-15.0,-591,16.9,0.10,not routed,6966,place-02.rst
place-04,sme_slice,4_place,-250.4,-43172,14.7,0.10,not routed,5153,place-04.rst
place-05,sme_slice,4_place,-154.6,-42344,16.2,0.10,not routed,5125,place-04.rst
place-06,sme_partition,4_place,-9.9,-114,-11.4,0.10,not routed,7012,place-06.rst
place-06,sme_slice,4_place,-90.4,-12445,0.0,0.10,not routed,5175,place-06.rst
place-07,sme_slice,4_place,-94.3,-14781,0.6,0.10,not routed,5160,place-06.rst
place-08,sme_slice,4_place,-36.8,-160,0.0,0.10,not routed,5150,place-08.rst
place-09,sme_slice,4_place,-15.0,-78,-6.0,0.10,not routed,5139,place-08.rst
place-10,sme_slice,4_place (trial global route clean),-7.5,-29,-6.0,0.10,not routed,4988,place-10.rst
route-01,sme_partition,8_final (GDS and views built),-52.5,-14755,-10.9,0 (355 tracks over the adjusted capacity),0,8680,route-01.rst
route-01,sme_slice,8_final (GDS and views built),-35.5,-1857,3.1,0,0 (1425 before the regfile M5 blockage),5627,route-01.rst
route-02,sme_partition,8_final (SLVT clock tree),-41.6,-10854,-5.8,0,0,not recorded,route-01.rst
route-02,sme_slice,6_route stopped at global route,-97.2,not recorded,0.8,0,not routed,not recorded,route-01.rst
route-03,sme_partition,8_final (GDS and views built),-28.6,-4028,1.0,0,0,8626,route-03.rst
route-03,sme_slice,8_final (GDS and views built),1.7,0,7.8,0,0,5514,route-03.rst
route-04,sme_partition,8_final (signed off whole: signoff-01),-28.6,-4006,1.0,0,0,8698,route-04.rst
route-04,sme_slice,8_final (signed off whole: signoff-01),-3.3,-3.4,6.0,0,0,5556,route-04.rst
route-05,sme_partition,8_final (signed off whole: signoff-02),-10.1,-73,-4.2,0,0,8802,signoff-02.rst
route-05,sme_slice,8_final (signed off whole: signoff-02),1.1,0,7.4,0,0,6892,signoff-02.rst
release-1.0,sme_partition,8_final (clean checkout; SIGNOFF PASS),2.7,0,2.6,0,0,8889,release-1.0.rst
release-1.0,sme_slice,8_final (clean checkout; SIGNOFF PASS),10.3,0,7.0,0,0,7112,release-1.0.rst
signoff-08,sme_partition,8_final (SIGNOFF PASS),0.002,0,0.7,0,0,8570,signoff-08.rst
signoff-08,sme_slice,6_groute (stopped at the hold gate),-0.4,-0.5,-24.2,0,not routed,,signoff-08.rst
signoff-08,sme_slice,8_final (SIGNOFF PASS),2.3,0,7.2,0,0,6873,signoff-08.rst
