run,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,commit
part-l7-synth,synthesis,2.0,,,,,11364.0,64f7c0b
part-l7-a,route,13.52,0,11.07,2,0,13670,64f7c0b
part-l7-b,route,12.99,0,13.14,0,0,,64f7c0b
part-l7-c,route,20.35,0,12.01,0,0,13550,64f7c0b
part-l7-d,route,9.85,0,7.44,1,0,13631,64f7c0b
part-l7-e,route,18.01,0,11.41,2,0,13802,64f7c0b
top-a,cts,-379.47,-110884.63,-412.42,,,93661,64f7c0b
top-b,cts,-122.36,-19610.99,-118.00,,,,64f7c0b
top-c,route,-59.64,-353.42,-2.19,26,0,94511,64f7c0b
top-d,route,15.35,0,2.82,2,0,94274,64f7c0b
top-e,route,5.34,0,18.37,1,0,94928,64f7c0b
part-l7-f,route,9.85,0,7.44,1,0,13631,64f7c0b
top-f,route,15.35,0,2.82,2,0,94274,64f7c0b
top-g,route,10.59,0,2.84,2,0,94273,64f7c0b
part-l7-g,route,12.03,0,7.48,3,0,13573,6b94239
part-l7-h,route,5.98,0,10.61,1,0,13475,6b94239
top-h,route,0.00,0,1.88,2,0,94058,6b94239
top-i,route,-171.13,-25070.09,2.05,61,0,94337,6b94239
signoff-part-a,signoff,22.06,,11.72,,0,8717.6,6b94239
signoff-part-b,signoff,21.39,,11.99,,0,8619.8,6b94239
part-l7-j,route,10.62,0,6.42,2,0,13391,0b733a7
top-j,route,0.00,0,2.01,2,0,94128,0b733a7
part-l7-k,route,3.32,0,6.54,,0,,6329e2d+
top-k,route,0.00,0,2.24,,0,,6329e2d+
signoff-part-c,signoff,13.78,,7.00,,0,8562.9,6329e2d+
part-l7-l,route,2.36,0,6.61,4,0,13374,1c10f6c
top-l,route,0.00,0,1.17,166,0,94112,1c10f6c
signoff-part-d,signoff,18.68,,14.65,,0,8518.8,1c10f6c
signoff-top-a,signoff,0.00,,5.10,,0,3282.3,1c10f6c
top-m,route,0.00,0,0.95,166,0,,e0b6e9d
signoff-top-b,signoff,,,-2.83,,,,e0b6e9d
top-n,route,0.00,0,1.17,166,0,94094,d228f3a
signoff-top-c,signoff,0.00,,4.85,,0,3264.8,d228f3a
part-l7-m,route,19.35,0,8.99,0,0,8514.7,629f877+
top-o,route,-6.02,-14.45,1.07,,0,3377.0,629f877+
part-l7-n,route,13.48,0,9.07,0,0,8462.2,629f877+
top-p,route,0.00,0,2.18,1,0,3274.4,629f877+
signoff-slack-top-p,signoff,0.00,,-2.78,,,,629f877+
top-q,route,0.00,0,6.13,1,0,3281.8,629f877+
signoff-slack-top-q,signoff,0.00,,0.70,,,,629f877+
top-r,route,-0.62,-0.62,6.21,0,0,3850.1,629f877+
top-s,route,0.00,0,6.18,0,0,3237.4,629f877+
signoff-slack-top-s,signoff,0.00,,0.03,,,,629f877+
top-u,route,0.00,0,9.13,0,0,3241.9,629f877+
signoff-slack-top-u,signoff,0.00,,5.23,,,,629f877+
top-v,route,0.00,0,9.17,4,293,3105.5,e3cd371+
top-w,route,0.00,0,9.12,0,293,3236.5,e3cd371+
top-x,route,0.00,0,9.17,0,0,3098.0,d531338+
signoff-slack-top-x,signoff,0.00,,5.10,,,3098.0,4706f87
top-y,route,0.00,0,9.17,0,0,3104.9,2915ff6
signoff-check-top-y,signoff,0.00,,5.83,,,,2915ff6
signoff-part-e,signoff,18.72,,9.05,,0,8462.2,2915ff6
signoff-top-d,signoff,0.00,,5.83,,0,3104.9,2915ff6
top-z,route,0.00,0,9.03,0,0,3164.7,3ffd307
top-z2,route,-7.55,-11.05,9.16,0,0,3456.3,aedf773
top-z3,route,0.00,0,8.99,0,0,3165.1,7271759
signoff-slack-top-z3,signoff,0.00,,0.06,,,3165.1,7271759
top-aa,route,0.00,0,9.16,0,0,3351.1,32b4d04
signoff-slack-top-aa,signoff,0.00,,3.56,,,3351.1,32b4d04
signoff-record-top-aa,signoff,0.00,,3.56,,,3351.1,32b4d04
signoff-part-f,signoff,18.72,,9.05,,0,8462.2,32b4d04
signoff-top-e,signoff,0.00,,3.56,,0,3351.1,c4e7e03
top-ab,route,0.00,0,9.20,0,0,3057.9,2737a09+
top-ab-i60,route,0.00,0,9.15,0,0,3219.3,8b7dbd7+
top-ab-i80,route,0.00,0,8.80,0,0,3098.5,8b7dbd7+
top-ac,route,0.00,0,9.19,0,0,3379.4,8b7dbd7+
top-ad,route,0.00,0,9.19,0,0,3359.3,8b7dbd7+
part-l7-o,route,13.97,0,8.98,0,0,8464.4,a74664e
top-ae,route,0.00,0,9.12,0,0,3053.0,a74664e
signoff-part-g,signoff,19.44,,11.01,,0,8464.4,a74664e
signoff-record-top-ae,signoff,0.00,,5.86,,,3053.0,a74664e
signoff-part-h,signoff,19.44,,11.01,,0,8464.4,e8d9f25
signoff-top-f,signoff,0.00,,5.86,,0,3053.0,e8d9f25
eco-halt-a,eco,0.00,0,9.12,,0,3053.3,7b94ef2
signoff-eco-a,signoff,0.00,,5.86,,0,3053.3,c784585
signoff-part-i,signoff,19.44,,11.01,,0,8464.4,bc1d5a4
signoff-top-g,signoff,0.00,,5.86,,0,3053.0,bc1d5a4
signoff-eco-b,signoff,0.00,,5.86,,0,3053.3,bc1d5a4
signoff-part-j,signoff,19.44,,11.01,,0,8464.4,75dae67
signoff-top-h,signoff,0.00,,5.86,,0,3053.0,75dae67
signoff-eco-c,signoff,0.00,,5.86,,0,3053.3,75dae67
