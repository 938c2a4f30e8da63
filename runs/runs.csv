run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2
slice-01,2026-12-22,7f02d37,uac_slice,place,-23.5,-23.5,-12.5,,,,
slice-02,2026-12-22,6d25bf7,uac_slice,place,-2.4,-2.4,-12.9,0,,49287,11598
slice-03,2026-12-22,13f88b8,uac_slice,place,10.5,0.0,-12.3,0,,49063,11581
top-01,2026-12-22,69d5293,uac,synth,,,,,,12622,
top-02,2026-12-22,69d5293,uac,place,-1161.4,-114508.2,7.1,,,11766,
top-03,2026-12-22,69d5293,uac,place,,,,,,,
top-04,2026-12-22,69d5293,uac,place,-496.2,-63375.9,5.7,,,12046,
top-05,2026-12-22,cebab4c,uac,place,-355.9,-47932.9,-1.0,0,,12322,122114
top-06,2026-12-22,1306cb4,uac,place,-792.3,-46961.7,-11.9,0,,12446,
top-07,2026-12-22,751678e,uac,place,-276.9,-276.9,-10.5,0,,12986,174480
top-08,2026-12-22,0382e15,uac,place,18.9,0.0,-11.0,0,,12990,174481
slice-04,2026-12-22,7be98ad,uac_slice,grt,-1.5,-1.6,-11.4,0,,57598,12581
slice-05,2026-12-22,9ebd771,uac_slice,cts,-26.6,-527.9,-2.6,,,57197,12551
slice-06,2026-12-23,bd0eb33,uac_slice,grt,10.4,0.0,-23.8,0,,54408,12439
slice-07,2026-12-23,1b753c7,uac_slice,final,1.9,0.0,-23.4,0,12,54408,8113
top-09,2026-12-23,47722e4,uac,final,-62.1,,-160.7,0,96,14445,
slice-08,2026-12-23,e55d8cf,uac_slice,final,5.1,0.0,-19.3,0,0,55041,8164
slice-09,2026-12-23,8ff7ef3,uac_slice,final,14.6,0.0,-8.2,0,0,55009,8159
slice-10,2026-12-23,4792890,uac_slice,final,16.6,0.0,-13.4,0,0,,8232
top-10,2026-12-23,a84caee,uac,final,-44.1,,-31.8,0,0,,
top-11,2026-12-23,4792890,uac,final,-97.5,,-18.1,0,0,,
top-12,2026-12-23,091fb26,uac,cts,-47.6,,-79.2,,,,
slice-11,2026-12-23,1be1bdc,uac_slice,final,15.2,0.0,-2.3,0,0,,
slice-12,2026-12-23,8bf57cf,uac_slice,final,15.2,0.0,3.3,0,0,,8243
slice-13,2026-12-23,8bf57cf,uac_slice,final,15.2,0.0,3.3,0,0,55889,8243
top-15,2026-12-23,b456d7e,uac,final,-42.7,,-66.7,0,0,27566,3889
slice-14,2026-12-23,3a462ba,uac_slice,final,15.2,0.0,3.3,0,0,55889,8243
top-16,2026-12-23,4144460,uac,final,-26.9,,-11.4,0,,,
top-17,2026-12-24,6a63099,uac,final,-69.6,,4.4,0,1,21715,3111
flat-03,2026-12-24,6a63099,uac flat,final,-74.2,-2279.1,3.4,,,,
slice-15,2026-12-24,d807db3,uac_slice,cts,,,,,,,
top-18,2026-12-24,61cc63b,uac,grt,-5.9,,,,,,
top-19,2026-12-24,61cc63b,uac,grt,21.0,,-23.5,,,,
top-20,2026-12-24,84090ec,uac,final,15.3,0.0,1.2,0,0,21067,3085
flat-04,2026-12-24,84090ec,uac flat,final,13.0,0.0,1.2,,,,
slice-16,2026-12-24,ede0ba9,uac_slice,cts,,,,,,,
slice-17,2026-12-24,06ae83f,uac_slice,cts,-6.1,-55.6,7.2,,,,
top-21,2026-12-24,ede0ba9,uac,final,19.4,0.0,1.2,0,0,,
clean-01,2026-12-24,01e628e,both,final,15.2,0.0,1.2,0,0,,
flat-05,2026-12-24,4e2db1b,uac flat,final,10.9,0.0,1.2,,,,
slice-17,2026-12-24,1523b78,uac_slice,final,5.2,0.0,3.2,0,0,54094,
slice-18,2026-12-24,07f9781,uac_slice,final,4.1,0.0,3.7,0,0,54095,7846
flat-06,2026-12-24,d411039,uac flat,final,37.5,0.0,7.2,,,,
top-23,2026-12-24,d411039,uac,final,35.4,0.0,7.2,0,0,20412,
clean-02,2026-12-24,1523b78,both,final,15.2,0.0,1.2,0,0,,
clean-03,2026-12-24,f03588f,both,final,4.1,0.0,3.7,0,0,,
slice-19,2026-12-25,2084456,uac_slice,grt,-0.8,,6.4,0,,55150,7934
top-24,2026-12-25,2afef17,uac,grt,-41.7,,-4.4,0,,23664,3416
clean-04,2026-12-25,34080db,uac_slice,final,-3.5,-6.3,4.5,0,,55150,7934
clean-04,2026-12-25,34080db,uac,cts,-80.7,-449.6,12.1,,,,
clean-06,2026-12-25,bbfb5bf,uac_slice,final,17.0,0.0,4.5,0,,55150,7934
clean-06,2026-12-25,bbfb5bf,uac,route,0.9,,-4.4,0,,21838,3176
clean-07,2026-12-25,6588c20,uac_slice,final,29.4,0.0,2.0,0,0,55178,7953
clean-07,2026-12-25,6588c20,uac,final,26.9,0.0,1.9,0,0,22526,
clean-08,2026-12-25,0b48b58,uac_slice,final,29.4,0.0,2.0,0,0,55178,7953
clean-08,2026-12-25,0b48b58,uac,final,26.9,0.0,1.9,0,0,22526,3293
clean-09,2026-12-25,e60c354,uac_slice,final,29.4,0.0,2.0,0,0,55178,7953
clean-09,2026-12-25,e60c354,uac,final,26.9,0.0,1.9,0,0,22526,3293
drt-01,2026-12-25,e60c354,uac,route,,,,,,,
eco-01,2026-12-26,3f3db5a,uac_slice,final,28.9,0.0,1.5,0,0,55178,7953
eco-01,2026-12-26,3f3db5a,uac,final,26.9,0.0,1.9,0,0,22526,3293
clean-10,2026-12-26,17c9928,uac_slice,final,28.9,0.0,1.5,0,0,55178,7953
clean-10,2026-12-26,17c9928,uac,final,26.9,0.0,1.9,0,0,22526,3293
