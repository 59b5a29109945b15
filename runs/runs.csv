run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
lane-1,2026-12-20,7729d25,place,-74.0,-4382.5,,,,
lane-2,2026-12-20,8c72e85,place,0.1,0.0,-5.4,,,12189
lane-3,2026-12-20,167875d,place,8.0,0.0,-9.1,,,12321
top-1,2026-12-20,75f43e8,place,-604.1,-1491124.2,,,,
top-2,2026-12-20,75f43e8,place,-330.9,-7873.1,,,,
top-3,2026-12-20,8274c5e,place,30.8,0.0,-6.1,,,189942
top-4,2026-12-20,167875d,place,13.8,0.0,-6.1,,,189942
lane-4,2026-12-20,cf6958e,route,42.9,0.0,-35.5,92,1094,12878
lane-5,2026-12-20,cf6958e,final,14.1,0.0,10.3,14,0,12954
lane-6,2026-12-20,cf6958e,signoff,24.7,0.0,8.7,7,0,13198
top-5,2026-12-20,cf6958e,global route,,,,35480,,
top-7,2026-12-20,cf6958e,final,-151.1,-53281.6,5.0,2090,0,
top-8,2026-12-20,a6421a6,final,-115.8,,5.3,3194,0,149246
top-9,2026-12-20,a6421a6,final,-326.1,-181466.2,7.5,,0,
top-10,2026-12-20,54eeed9,final,-87.1,-5071.4,6.0,1156,0,148631
top-11,2026-12-20,a3691e2,eco,-65.7,-2143.9,6.3,1156,0,
top-12,2026-12-20,a3691e2,eco,4.2,0.0,2.1,1156,0,148116
lane-7,2026-12-20,e86eca8,signoff,29.4,0.0,9.4,7,0,13198
lane-8,2026-12-20,a33a452,signoff pass,29.4,0.0,9.4,7,0,13198
top-13,2026-12-20,93c06e4,eco,2.6,0.0,6.1,1156,0,
flat-1,2026-12-20,93c06e4,flat func,-47.4,-47.4,-27.3,,,
flat-2,2026-12-20,93c06e4,flat shift,6256.9,0.0,-27.3,,,
top-13s,2026-12-20,93c06e4,signoff,-29.0,-133.8,,1156,,
top-14,2026-12-20,f9a4a93,final,28.2,0.0,6.1,2096,0,
flat-3,2026-12-20,f9a4a93,flat func,23.1,0.0,-14.9,,,
flat-4,2026-12-20,f9a4a93,flat shift,6328.7,0.0,-14.9,,,
top-15,2026-12-20,f4a67e9,final,28.1,0.0,6.2,785,0,148277
lane-eco-1,2026-12-20,64f78d6,signoff pass,29.9,0.0,9.4,,0,13260
top-eco-1,2026-12-20,9dd374d,signoff partial,1.1,0.0,3.0,,,
top-15s,2026-12-20,f4a67e9,signoff,1.1,0.0,3.0,785,,148277
flat-5,2026-12-20,f4a67e9,flat func,23.8,0.0,-6.1,,,
flat-6,2026-12-20,f4a67e9,flat shift,6221.3,0.0,-6.1,,,
top-16,2026-12-20,2ed89a4+,final,10.3,0.0,6.1,,0,
flat-7,2026-12-20,2ed89a4+,flat func,3.3,0.0,-2.2,,,
top-17,2026-12-20,2ed89a4+,final,16.7,0.0,6.2,,0,
flat-8,2026-12-20,2ed89a4+,flat func,16.3,0.0,2.9,,,
top-18,2026-12-20,a64c771,final,18.0,0.0,6.2,752,0,
flat-9,2026-12-20,a64c771,flat func,17.3,0.0,6.2,,,
flat-10,2026-12-20,a64c771,flat shift,6350.8,0.0,6.2,,,
eco-flat-2,2026-12-20,a64c771,flat func eco,16.9,0.0,6.2,,,
top-18s,2026-12-20,a64c771,signoff stopped,15.0,0.0,6.2,752,,
top-19,2026-12-20,c7bb390,final,25.2,0.0,6.2,752,0,148124
flat-11,2026-12-20,c7bb390,flat func,23.8,0.0,6.2,,,
flat-12,2026-12-20,c7bb390,flat shift,6351.9,0.0,6.2,,,
eco-flat-3,2026-12-20,c7bb390,flat func eco,16.9,0.0,6.2,,,
top-19s,2026-12-20,c7bb390,signoff fail,23.1,0.0,6.2,752,,
top-eco-2,2026-12-20,c7bb390,signoff stopped,,,,752,,
lane-9,2026-12-20,db35e1e,signoff pass,29.4,0.0,9.4,,0,
top-20,2026-12-20,db35e1e,signoff pass,23.1,0.0,6.2,752,0,148124
lane-eco-2,2026-12-20,db35e1e,signoff pass,29.9,0.0,9.4,,0,
top-eco-3,2026-12-20,db35e1e,signoff pass,23.1,0.0,6.2,752,0,148124
flat-13,2026-12-20,db35e1e,flat func,23.8,0.0,6.2,,,
flat-14,2026-12-20,db35e1e,flat shift,6351.9,0.0,6.2,,,
eco-flat-4,2026-12-20,db35e1e,flat func eco,16.9,0.0,6.2,,,
release-0,2026-12-20,db35e1e,release error,,,,,,
release-lane,2026-12-21,db35e1e,release pass,29.4,0.0,9.4,,0,
release-lane-eco,2026-12-21,db35e1e,release pass,29.9,0.0,9.4,,0,
release-top-0,2026-12-21,db35e1e,release killed,,,,,,
release-top-eco,2026-12-21,db35e1e,release pass,23.1,0.0,6.2,752,0,
release-top,2026-12-21,db35e1e,release pass,23.1,0.0,6.2,752,0,
top-fn-1,2026-12-21,b1e3e7c,function pass,,,,,,
top-21,2026-12-21,b1e3e7c,final,18.1,0.0,6.1,745,0,148087
flat-15,2026-12-21,b1e3e7c,flat func,18.5,0.0,6.1,,,
lane-10,2026-12-21,b1e3e7c,signoff pass,29.4,0.0,9.4,,0,
top-22,2026-12-21,b1e3e7c,signoff pass,26.2,0.0,6.1,745,0,148087
lane-eco-3,2026-12-21,b1e3e7c,signoff pass,29.9,0.0,9.4,,0,
top-eco-4,2026-12-21,b1e3e7c,signoff pass,26.2,0.0,6.1,745,0,148087
flat-16,2026-12-21,b1e3e7c,flat func,18.5,0.0,6.1,,,
flat-17,2026-12-21,b1e3e7c,flat shift,6345.2,0.0,6.1,,,
eco-flat-5,2026-12-21,b1e3e7c,flat func eco,16.9,0.0,6.1,,,
scan-0,2026-12-21,b1e3e7c,scan error,,,,,,
top-fn-2,2026-12-21,e80b931,function pass,,,,,,
lane-fn-2,2026-12-21,e80b931,function pass,,,,,,
top-eco-fn-1,2026-12-21,e80b931,function pass,,,,,,
lane-eco-fn-1,2026-12-21,e80b931,function pass,,,,,,
ci-1,2026-12-21,8c3360e,ci pass,,,,,,
release11-lane,2026-12-21,b1e3e7c,release pass,29.4,0.0,9.4,,0,
release11-lane-eco,2026-12-21,b1e3e7c,release pass,29.9,0.0,9.4,,0,
release11-top,2026-12-21,b1e3e7c,release pass,26.2,0.0,6.1,745,0,
release11-top-eco,2026-12-21,b1e3e7c,release pass,26.2,0.0,6.1,745,0,
clock-1,2026-12-21,57730be,clock insertion,,,,,,
pins-trial-1,2026-12-21,35e69ae,place trial,26.8,0.0,,,,
scan-1,2026-12-21,3986de0,scan pass,,,,,,
ci-2,2026-12-21,1c3081f,ci pass,,,,,,
lane-11,2026-12-21,a60af9a,final,23.7,0.0,9.2,,0,
top-23,2026-12-21,6225f4d,final,18.1,0.0,6.1,745,0,
top-24,2026-12-21,uncommitted,final,28.1,0.0,6.1,1471,0,
top-25,2026-12-21,a60af9a,final,26.6,0.0,6.1,1281,0,
flat-18,2026-12-21,a60af9a,flat func fail,22.5,0.0,-2.7,,,
top-26,2026-12-21,uncommitted,final,28.6,0.0,6.1,1010,0,
flat-19,2026-12-21,uncommitted,flat func fail,23.8,0.0,-0.3,,,
top-27,2026-12-21,uncommitted,final,25.7,0.0,6.1,710,0,
flat-20,2026-12-21,uncommitted,flat func fail,,0.0,-1.6,,,
top-28,2026-12-21,b006524,final,18.5,0.0,6.1,710,0,
flat-21,2026-12-21,b006524,flat func,23.8,0.0,6.1,,,
top-28s,2026-12-21,b006524,signoff partial,21.3,,6.1,,,
pins-held-1,2026-12-21,ee56c03,place pins held,56.0,0.0,,,,
ci-3,2026-12-21,b006524,ci pass,,,,,,
clock-2,2026-12-21,f0f4835,clock insertion,,,,,,
lane-12,2026-12-21,f0f4835,signoff pass,29.4,0.0,9.4,,0,
top-29,2026-12-21,f0f4835,signoff pass,21.3,0.0,6.1,710,0,
lane-eco-4,2026-12-21,f0f4835,signoff pass,29.9,0.0,9.4,,0,
top-eco-5,2026-12-21,f0f4835,signoff pass,20.5,0.0,6.1,710,0,
flat-22,2026-12-21,f0f4835,flat func,23.8,0.0,6.1,,,
eco-flat-6,2026-12-21,f0f4835,flat func eco,16.9,0.0,5.7,,,
scan-2,2026-12-21,f0f4835,scan pass,,,,,,
release12-lane,2026-12-21,f0f4835,release pass,29.4,0.0,9.4,,0,
release12-lane-eco,2026-12-21,f0f4835,release pass,29.9,0.0,9.4,,0,
release12-top,2026-12-21,f0f4835,release pass,21.3,0.0,6.1,710,0,
release12-top-eco,2026-12-21,f0f4835,release pass,20.5,0.0,6.1,710,0,
handoff-release12,2026-12-21,f0f4835,handoff pass,,,,,,
ci-4,2026-12-21,73c4ba1,ci pass,,,,,,
ci-5,2026-12-21,af5a662,ci pass,,,,,,
power-1,2026-12-21,b0203ad,power report release 1.2,,,,,,
spare-1,2026-12-21,uncommitted,eco cones on spares,-387.0,,,,,
spare-2,2026-12-21,uncommitted,eco patch on spares,-673.4,-2172.5,10.3,,,
spare-3,2026-12-21,uncommitted,eco patch on spares,-168.5,-7620.9,10.3,,,
spare-4,2026-12-21,uncommitted,eco patch on spares,27.1,0.0,5.5,,,
signoff-trial-1,2026-12-21,uncommitted,signoff partial,,,,,,
spare-5,2026-12-21,uncommitted,final top,-6.1,-6.1,6.1,,,
spare-6,2026-12-21,uncommitted,final top,13.7,0.0,6.0,,,
lane-13,2026-12-21,17c16e4,final,16.7,0.0,10.3,,,
lane-eco-5,2026-12-21,17c16e4,eco metal only,16.9,0.0,10.3,,,
top-30,2026-12-21,17c16e4,final,13.8,0.0,6.1,,,
top-eco-6,2026-12-21,17c16e4,final eco,13.8,0.0,6.1,,,
flat-23,2026-12-21,17c16e4,flat func,16.7,0.0,5.5,,,
eco-flat-7,2026-12-21,17c16e4,flat func eco,9.0,0.0,6.0,,,
lane-14,2026-12-21,17c16e4,signoff pass,21.5,0.0,10.3,,0,
top-31,2026-12-21,17c16e4,signoff pass,13.5,0.0,6.1,943,0,
lane-eco-6,2026-12-21,17c16e4,signoff pass,21.4,0.0,10.3,,0,
top-eco-7,2026-12-21,17c16e4,signoff pass,13.5,0.0,6.1,943,0,
flat-24,2026-12-21,17c16e4,flat func,16.7,0.0,5.5,,,
eco-flat-8,2026-12-21,17c16e4,flat func eco,9.0,0.0,6.0,,,
power-2,2026-12-21,17c16e4,power report,,,,,,
targets-1,2026-12-21,17c16e4,targets fail,,,,,,
targets-2,2026-12-21,c0eb06e,targets pass,,,,,,
release13-lane,2026-12-21,17c16e4,release pass,21.5,0.0,10.3,,0,
release13-lane-eco,2026-12-21,17c16e4,release pass,21.4,0.0,10.3,,0,
handoff-17c16e4,2026-12-21,17c16e4,handoff pass,,,,,,
ci-6,2026-12-21,c0eb06e,ci pass,,,,,,
eco-flop-1,2026-12-21,uncommitted,eco spare flop case pass,16.7,0.0,10.3,,,
release13-top,2026-12-21,17c16e4,release pass,13.5,0.0,6.1,943,0,
release13-top-eco,2026-12-21,17c16e4,release pass,13.5,0.0,6.1,943,0,
ci-7,2026-12-21,1d1729a,ci pass,,,,,,
ci-9,2026-12-21,f384be9,ci pass,,,,,,
lane-seed-2,2026-12-22,818ac4e,drc seed 2 pass,,,,,0,
lane-15,2026-12-22,818ac4e,signoff pass,21.5,0.0,10.3,,0,
top-32,2026-12-22,818ac4e,signoff pass,13.5,0.0,6.1,943,0,
lane-eco-7,2026-12-22,818ac4e,signoff pass,21.4,0.0,10.3,,0,
top-eco-8,2026-12-22,818ac4e,signoff killed out of memory,,,,,,
flat-25,2026-12-22,818ac4e,flat func,16.7,0.0,5.5,,,
eco-flat-9,2026-12-22,818ac4e,flat func eco,9.0,0.0,6.0,,,
rel13a-lane,2026-12-22,818ac4e,release pass,21.5,0.0,10.3,,0,
rel13a-lane-eco,2026-12-22,818ac4e,release pass,21.4,0.0,10.3,,0,
lane-seed-3,2026-12-22,818ac4e,drc seed 3 pass,,,,,0,
lane-seed-4,2026-12-22,818ac4e,drc seed 4 pass,,,,,0,
lane-16,2026-12-22,818ac4e,signoff pass,21.5,0.0,10.3,,0,
top-33,2026-12-22,818ac4e,signoff pass,13.5,0.0,6.1,943,0,
lane-eco-8,2026-12-22,818ac4e,signoff pass,21.4,0.0,10.3,,0,
top-eco-9,2026-12-22,818ac4e,signoff pass,13.5,0.0,6.1,943,0,
flat-26,2026-12-22,818ac4e,flat func,16.7,0.0,5.5,,,
eco-flat-10,2026-12-22,818ac4e,flat func eco,9.0,0.0,6.0,,,
power-3,2026-12-22,818ac4e,power report,,,,,,
masks-1,2026-12-22,818ac4e,mask list pass,,,,,,
clock-3,2026-12-22,818ac4e,clock insertion,,,,,,
rel13-lane,2026-12-22,818ac4e,release pass,21.5,0.0,10.3,,0,
rel13-lane-eco,2026-12-22,818ac4e,release pass,21.4,0.0,10.3,,0,
rel13-top,2026-12-22,818ac4e,release pass,13.5,0.0,6.1,943,0,
rel13-top-eco,2026-12-22,818ac4e,release pass,13.5,0.0,6.1,943,0,
handoff-release13,2026-12-22,818ac4e,handoff pass,,,,,,
ci-10,2026-12-22,14bbf5c,ci pass,,,,,,
top-seed-2,2026-12-22,818ac4e,drc seed 2 pass,,,,,0,
lane8-1,2026-12-22,7aab3dc,signoff pass,16.4,0.0,8.4,,0,
top8-1,2026-12-22,120281c,final,-35.2,-5580.3,-0.5,4212,0,
top8-2,2026-12-22,7aab3dc,final,-37.4,-807.7,4.4,4212,0,
flat8-1,2026-12-22,120281c,flat func SS fail,-28.3,-3223.5,11.2,,,
flat8-2,2026-12-22,7aab3dc,flat func SS fail,-30.5,-1473.9,6.3,,,
top8-3,2026-12-22,afbeafe,final,-0.2,-0.2,1.6,3847,0,
flat8-3,2026-12-22,afbeafe,flat func SS pass,6.9,0.0,4.2,,,
top8-3-slack,2026-12-22,afbeafe,signoff slack pass,9.6,0.0,0.6,,,
lane8-2,2026-12-22,afbeafe,signoff pass,16.4,0.0,8.4,,0,
top8-4,2026-12-22,afbeafe,signoff pass,9.6,0.0,0.6,3847,0,
flat8-4,2026-12-22,afbeafe,flat func SS pass,6.9,0.0,4.2,,,
clock8-1,2026-12-22,afbeafe,clock insertion,,,,,,
power8-1,2026-12-22,afbeafe,power report,,,,,,
rel14-lane8,2026-12-22,afbeafe,release pass,16.4,0.0,8.4,,0,
rel14-top8,2026-12-22,afbeafe,release pass,9.6,0.0,0.6,,0,
handoff-release14,2026-12-22,afbeafe,handoff pass,,,,,,
six-defs-release14,2026-12-22,afbeafe,six-lane DEFs equal release 1.3,,,,,,
ci-11,2026-12-22,efcd855,ci pass,,,,,,
top8-t1,2026-12-22,uncommitted,trial views SS,-13.9,,,,,
top8-t2,2026-12-22,uncommitted,trial views SS,-19.0,,,,,
top8-t3,2026-12-22,uncommitted,trial views SS,-38.7,,,,,
top8-t4,2026-12-22,uncommitted,trial views SS,-14.3,,,,,
top8-t5,2026-12-22,uncommitted,trial views SS,-8.5,,,,,
top8-t6,2026-12-22,uncommitted,trial views SS,-0.2,,,,,
top8-t4b,2026-12-22,uncommitted,trial views SS,-17.8,,,,,
ci-12,2026-12-22,8692611,ci pass,,,,,,
top-m1,2026-12-23,b7d8352,final,13.0,0.0,6.0,,,
top-m2,2026-12-23,80b7751,final,15.2,0.0,6.1,,,
top-m3,2026-12-23,4833970,final,15.1,0.0,6.1,,,
top-m4,2026-12-23,a994e3c,final,18.1,0.0,6.1,,,
top-m5,2026-12-23,b66b4c8,final,16.6,0.0,5.9,,,
flat-m5,2026-12-23,b66b4c8,flat func,16.7,0.0,5.0,,,
top8-r14,2026-12-23,afbeafe,final,-0.2,-0.2,1.6,3847,,
top8-m1,2026-12-23,b7d8352,final,-26.1,-459.1,1.7,,,
top8-m2,2026-12-23,80b7751,final,-43.5,-940.4,1.8,,,
top8-m3,2026-12-23,4833970,final,-73.3,-2045.9,-1.7,,,
top8-m4,2026-12-23,a994e3c,final,-72.7,-13799.7,-1.0,6156,,
top8-m5,2026-12-23,uncommitted,final,-14.9,-68.5,-1.0,9724,,
top8-m6,2026-12-23,uncommitted,cts stopped in global route,-139.8,-3475.6,,17815,,
top8-m7,2026-12-23,uncommitted,eco stopped after the ECO stage,-76.3,-13006.0,,,,
lane-17,2026-12-23,640c595,signoff pass,21.5,0.0,10.3,,0,
top-34,2026-12-23,640c595,signoff pass,19.5,0.0,5.9,1164,0,
lane-eco-9,2026-12-23,640c595,signoff pass,21.4,0.0,10.3,,0,
top-eco-10,2026-12-23,640c595,signoff pass,19.5,0.0,5.9,1164,0,
flat-27,2026-12-23,640c595,flat func,16.7,0.0,5.0,,,
eco-flat-11,2026-12-23,640c595,flat func eco,16.9,0.0,5.0,,,
power-4,2026-12-23,640c595,power report,,,,,,
masks-2,2026-12-23,640c595,mask list pass,,,,,,
clock-4,2026-12-23,640c595,clock insertion,,,,,,
top8-m8,2026-12-23,uncommitted,final,-3.4,-5.5,-3.9,,,
top8-m9,2026-12-23,uncommitted,final,-2.2,-4.2,0.0,9724,,
top8-m9-slack,2026-12-23,7a8f33f,signoff slack only fail,-3.5,,0.1,,,
rel15-lane,2026-12-23,640c595,release pass,21.5,0.0,10.3,,0,
rel15-lane-eco,2026-12-23,640c595,release pass,21.4,0.0,10.3,,0,
rel15-top,2026-12-23,640c595,release pass,19.5,0.0,5.9,1164,0,
rel15-top-eco,2026-12-23,640c595,release pass,19.5,0.0,5.9,1164,0,
handoff-release15,2026-12-23,640c595,handoff pass,,,,,,
ci-13,2026-12-23,ac5c867,ci pass,,,,,,
top8-s1,2026-12-23,uncommitted,eco stopped,-17.9,-67.2,,9535,,
top8-s2,2026-12-23,uncommitted,final,-2.2,-2.2,0.0,9535,,
top8-s3,2026-12-23,uncommitted,final,-2.0,-2.0,0.1,9535,,
top8-s3-slack,2026-12-23,uncommitted,signoff slack only pass,6.5,,0.1,,,
flat8-s3,2026-12-23,uncommitted,flat timing fail,-14.0,-21.8,-4.3,,,
top8-s4,2026-12-23,uncommitted,final,-0.9,-1.0,1.3,9535,,
flat8-s4,2026-12-23,uncommitted,flat timing fail,-12.8,-15.2,0.3,,,
top8-s5,2026-12-23,uncommitted,final,-7.3,-13.8,2.1,9535,,
flat8-s5,2026-12-23,uncommitted,flat timing fail,-7.3,-49.0,1.4,,,
top8-s6,2026-12-23,uncommitted,final,-7.3,,1.9,9535,,
flat8-s6,2026-12-23,uncommitted,flat timing fail,-6.9,-33.3,,,,
top8-s7,2026-12-23,uncommitted,final,-0.9,-1.0,1.1,9535,,
flat8-s7,2026-12-23,uncommitted,flat timing fail,-1.8,-3.6,0.3,,,
top8-s8,2026-12-23,uncommitted,final,-0.8,-0.9,1.6,9535,,
flat8-s8,2026-12-23,uncommitted,flat timing fail,-0.9,-0.9,0.3,,,
top8-s9,2026-12-23,uncommitted,final,-0.9,-1.0,1.9,9535,,
flat8-s9,2026-12-23,uncommitted,flat timing pass,3.5,0.0,0.3,,,
top8-s9-slack,2026-12-23,uncommitted,signoff slack only pass,10.4,,1.4,,,
lane8-3,2026-12-23,35e58f9,signoff pass,16.4,0.0,8.4,,0,
top8-5,2026-12-23,35e58f9,signoff fail electrical,10.4,0.0,1.4,9535,0,
flat8-5,2026-12-23,35e58f9,flat func SS pass,3.5,0.0,0.3,,,
six-defs-35e58f9,2026-12-23,35e58f9,six-lane DEFs equal release 1.5,,,,,,
top8-s10,2026-12-23,uncommitted,final,-1.0,,1.8,,,
flat8-s10,2026-12-23,uncommitted,flat timing pass,3.6,0.0,0.4,,,
top8-s10-check,2026-12-23,uncommitted,signoff electrical and slack pass,10.1,,1.7,,,
ci-14,2026-12-23,f02b944,ci pass,,,,,,
six-defs-6c35bc7,2026-12-23,6c35bc7,six-lane DEFs equal release 1.5,,,,,,
top8-s11,2026-12-23,fb3385e,final,-1.0,,1.8,,,
ci-15,2026-12-23,885168c,ci pass,,,,,,
lane8-4,2026-12-23,4132f01,signoff pass,16.4,0.0,8.4,,0,
top8-6,2026-12-23,4132f01,signoff pass,10.1,0.0,1.7,9535,0,
flat8-6,2026-12-23,4132f01,flat func SS pass,3.6,0.0,4.4,,,
power8-2,2026-12-23,4132f01,power report,,,,,,
clock8-2,2026-12-23,4132f01,clock insertion,,,,,,
six-defs-release16,2026-12-23,4132f01,six-lane DEFs equal release 1.5,,,,,,
rel16-lane8,2026-12-23,4132f01,release pass,16.4,0.0,8.4,,0,
rel16-top8,2026-12-23,4132f01,release pass,10.1,0.0,1.7,,0,
handoff-release16,2026-12-23,4132f01,handoff pass,,,,,,
ci-16,2026-12-23,1a9f296,ci pass,,,,,,
mut8-lane-1,2026-12-23,uncommitted,signoff mutants pass with rangeback,,,,,,
mut8-top-1,2026-12-23,uncommitted,signoff mutants pass with rangeback,,,,,,
ci-17,2026-12-23,539a0b7,ci pass,,,,,,
