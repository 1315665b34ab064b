# Made by scripts/drc_windows.py from signoff/pcu_lane.toml, seeds 0 146 130 379 263 1 210 234 29 83 208; do not edit
level,seed,column,row,x0_um,y0_um,x1_um,y1_um
pcu_lane,0,1,5,9.759,49.275,19.519,59.130
pcu_lane,0,2,5,19.519,49.275,29.278,59.130
pcu_lane,0,2,6,19.519,59.130,29.278,68.985
pcu_lane,0,3,2,29.278,19.710,39.037,29.565
pcu_lane,0,3,3,29.278,29.565,39.037,39.420
pcu_lane,0,4,0,39.037,0.000,48.796,9.855
pcu_lane,0,4,3,39.037,29.565,48.796,39.420
pcu_lane,0,5,6,48.796,59.130,58.556,68.985
pcu_lane,0,6,1,58.556,9.855,68.315,19.710
pcu_lane,0,6,7,58.556,68.985,68.315,78.840
pcu_lane,0,6,10,58.556,98.550,68.315,108.405
pcu_lane,0,6,13,58.556,128.115,68.315,137.970
pcu_lane,0,7,2,68.315,19.710,78.074,29.565
pcu_lane,0,7,3,68.315,29.565,78.074,39.420
pcu_lane,0,7,6,68.315,59.130,78.074,68.985
pcu_lane,0,8,1,78.074,9.855,87.833,19.710
pcu_lane,0,8,2,78.074,19.710,87.833,29.565
pcu_lane,0,8,3,78.074,29.565,87.833,39.420
pcu_lane,0,8,6,78.074,59.130,87.833,68.985
pcu_lane,0,9,1,87.833,9.855,97.593,19.710
pcu_lane,0,9,5,87.833,49.275,97.593,59.130
pcu_lane,0,10,1,97.593,9.855,107.352,19.710
pcu_lane,0,10,5,97.593,49.275,107.352,59.130
pcu_lane,0,10,12,97.593,118.260,107.352,128.115
pcu_lane,0,10,13,97.593,128.115,107.352,137.970
pcu_lane,0,11,0,107.352,0.000,117.111,9.855
pcu_lane,0,11,2,107.352,19.710,117.111,29.565
pcu_lane,0,11,9,107.352,88.695,117.111,98.550
pcu_lane,0,11,10,107.352,98.550,117.111,108.405
pcu_lane,0,11,15,107.352,147.825,117.111,157.680
pcu_lane,0,12,0,117.111,0.000,126.871,9.855
pcu_lane,0,12,3,117.111,29.565,126.871,39.420
pcu_lane,0,12,6,117.111,59.130,126.871,68.985
pcu_lane,0,13,2,126.871,19.710,136.630,29.565
pcu_lane,0,13,3,126.871,29.565,136.630,39.420
pcu_lane,0,13,4,126.871,39.420,136.630,49.275
pcu_lane,0,13,5,126.871,49.275,136.630,59.130
pcu_lane,0,14,3,136.630,29.565,146.389,39.420
pcu_lane,0,14,4,136.630,39.420,146.389,49.275
pcu_lane,0,14,5,136.630,49.275,146.389,59.130
pcu_lane,0,15,1,146.389,9.855,156.148,19.710
pcu_lane,0,15,4,146.389,39.420,156.148,49.275
pcu_lane,0,15,5,146.389,49.275,156.148,59.130
pcu_lane,0,15,6,146.389,59.130,156.148,68.985
pcu_lane,0,15,7,146.389,68.985,156.148,78.840
pcu_lane,0,15,8,146.389,78.840,156.148,88.695
pcu_lane,0,15,9,146.389,88.695,156.148,98.550
pcu_lane,0,15,10,146.389,98.550,156.148,108.405
pcu_lane,0,15,12,146.389,118.260,156.148,128.115
pcu_lane,0,16,2,156.148,19.710,165.908,29.565
pcu_lane,0,16,8,156.148,78.840,165.908,88.695
pcu_lane,0,16,9,156.148,88.695,165.908,98.550
pcu_lane,0,17,2,165.908,19.710,175.667,29.565
pcu_lane,0,17,3,165.908,29.565,175.667,39.420
pcu_lane,0,17,5,165.908,49.275,175.667,59.130
pcu_lane,0,18,1,175.667,9.855,185.426,19.710
pcu_lane,0,18,2,175.667,19.710,185.426,29.565
pcu_lane,0,18,3,175.667,29.565,185.426,39.420
pcu_lane,0,18,4,175.667,39.420,185.426,49.275
pcu_lane,0,18,5,175.667,49.275,185.426,59.130
pcu_lane,0,18,6,175.667,59.130,185.426,68.985
pcu_lane,0,18,7,175.667,68.985,185.426,78.840
pcu_lane,0,18,8,175.667,78.840,185.426,88.695
pcu_lane,0,19,1,185.426,9.855,195.185,19.710
pcu_lane,0,19,2,185.426,19.710,195.185,29.565
pcu_lane,0,19,6,185.426,59.130,195.185,68.985
pcu_lane,0,19,7,185.426,68.985,195.185,78.840
pcu_lane,0,19,8,185.426,78.840,195.185,88.695
pcu_lane,0,19,10,185.426,98.550,195.185,108.405
pcu_lane,0,20,6,195.185,59.130,204.945,68.985
pcu_lane,0,21,4,204.945,39.420,214.704,49.275
pcu_lane,146,1,5,9.759,49.275,19.519,59.130
pcu_lane,146,2,5,19.519,49.275,29.278,59.130
pcu_lane,146,3,3,29.278,29.565,39.037,39.420
pcu_lane,146,3,4,29.278,39.420,39.037,49.275
pcu_lane,146,3,6,29.278,59.130,39.037,68.985
pcu_lane,146,3,7,29.278,68.985,39.037,78.840
pcu_lane,146,4,0,39.037,0.000,48.796,9.855
pcu_lane,146,4,1,39.037,9.855,48.796,19.710
pcu_lane,146,4,3,39.037,29.565,48.796,39.420
pcu_lane,146,4,4,39.037,39.420,48.796,49.275
pcu_lane,146,4,5,39.037,49.275,48.796,59.130
pcu_lane,146,5,1,48.796,9.855,58.556,19.710
pcu_lane,146,5,2,48.796,19.710,58.556,29.565
pcu_lane,146,5,4,48.796,39.420,58.556,49.275
pcu_lane,146,5,5,48.796,49.275,58.556,59.130
pcu_lane,146,5,6,48.796,59.130,58.556,68.985
pcu_lane,146,5,7,48.796,68.985,58.556,78.840
pcu_lane,146,5,10,48.796,98.550,58.556,108.405
pcu_lane,146,6,0,58.556,0.000,68.315,9.855
pcu_lane,146,6,2,58.556,19.710,68.315,29.565
pcu_lane,146,6,3,58.556,29.565,68.315,39.420
pcu_lane,146,6,6,58.556,59.130,68.315,68.985
pcu_lane,146,6,7,58.556,68.985,68.315,78.840
pcu_lane,146,6,14,58.556,137.970,68.315,147.825
pcu_lane,146,7,0,68.315,0.000,78.074,9.855
pcu_lane,146,7,2,68.315,19.710,78.074,29.565
pcu_lane,146,7,5,68.315,49.275,78.074,59.130
pcu_lane,146,8,0,78.074,0.000,87.833,9.855
pcu_lane,146,8,4,78.074,39.420,87.833,49.275
pcu_lane,146,8,5,78.074,49.275,87.833,59.130
pcu_lane,146,9,2,87.833,19.710,97.593,29.565
pcu_lane,146,9,3,87.833,29.565,97.593,39.420
pcu_lane,146,9,5,87.833,49.275,97.593,59.130
pcu_lane,146,9,6,87.833,59.130,97.593,68.985
pcu_lane,146,10,1,97.593,9.855,107.352,19.710
pcu_lane,146,10,2,97.593,19.710,107.352,29.565
pcu_lane,146,10,4,97.593,39.420,107.352,49.275
pcu_lane,146,10,6,97.593,59.130,107.352,68.985
pcu_lane,146,10,8,97.593,78.840,107.352,88.695
pcu_lane,146,11,2,107.352,19.710,117.111,29.565
pcu_lane,146,11,4,107.352,39.420,117.111,49.275
pcu_lane,146,11,6,107.352,59.130,117.111,68.985
pcu_lane,146,11,12,107.352,118.260,117.111,128.115
pcu_lane,146,12,1,117.111,9.855,126.871,19.710
pcu_lane,146,12,2,117.111,19.710,126.871,29.565
pcu_lane,146,12,5,117.111,49.275,126.871,59.130
pcu_lane,146,12,6,117.111,59.130,126.871,68.985
pcu_lane,146,13,2,126.871,19.710,136.630,29.565
pcu_lane,146,13,5,126.871,49.275,136.630,59.130
pcu_lane,146,13,6,126.871,59.130,136.630,68.985
pcu_lane,146,14,4,136.630,39.420,146.389,49.275
pcu_lane,146,15,11,146.389,108.405,156.148,118.260
pcu_lane,146,16,4,156.148,39.420,165.908,49.275
pcu_lane,146,16,5,156.148,49.275,165.908,59.130
pcu_lane,146,16,6,156.148,59.130,165.908,68.985
pcu_lane,146,16,7,156.148,68.985,165.908,78.840
pcu_lane,146,17,4,165.908,39.420,175.667,49.275
pcu_lane,146,17,5,165.908,49.275,175.667,59.130
pcu_lane,146,17,6,165.908,59.130,175.667,68.985
pcu_lane,146,18,2,175.667,19.710,185.426,29.565
pcu_lane,146,18,9,175.667,88.695,185.426,98.550
pcu_lane,146,19,2,185.426,19.710,195.185,29.565
pcu_lane,146,19,4,185.426,39.420,195.185,49.275
pcu_lane,146,19,8,185.426,78.840,195.185,88.695
pcu_lane,146,20,3,195.185,29.565,204.945,39.420
pcu_lane,146,20,4,195.185,39.420,204.945,49.275
pcu_lane,146,20,5,195.185,49.275,204.945,59.130
pcu_lane,146,20,9,195.185,88.695,204.945,98.550
pcu_lane,146,21,5,204.945,49.275,214.704,59.130
pcu_lane,146,21,6,204.945,59.130,214.704,68.985
pcu_lane,146,21,7,204.945,68.985,214.704,78.840
pcu_lane,130,1,1,9.759,9.855,19.519,19.710
pcu_lane,130,1,6,9.759,59.130,19.519,68.985
pcu_lane,130,2,4,19.519,39.420,29.278,49.275
pcu_lane,130,2,6,19.519,59.130,29.278,68.985
pcu_lane,130,3,1,29.278,9.855,39.037,19.710
pcu_lane,130,3,6,29.278,59.130,39.037,68.985
pcu_lane,130,4,1,39.037,9.855,48.796,19.710
pcu_lane,130,4,2,39.037,19.710,48.796,29.565
pcu_lane,130,4,6,39.037,59.130,48.796,68.985
pcu_lane,130,4,15,39.037,147.825,48.796,157.680
pcu_lane,130,5,2,48.796,19.710,58.556,29.565
pcu_lane,130,5,3,48.796,29.565,58.556,39.420
pcu_lane,130,5,4,48.796,39.420,58.556,49.275
pcu_lane,130,5,6,48.796,59.130,58.556,68.985
pcu_lane,130,5,12,48.796,118.260,58.556,128.115
pcu_lane,130,5,14,48.796,137.970,58.556,147.825
pcu_lane,130,6,0,58.556,0.000,68.315,9.855
pcu_lane,130,6,2,58.556,19.710,68.315,29.565
pcu_lane,130,6,3,58.556,29.565,68.315,39.420
pcu_lane,130,6,5,58.556,49.275,68.315,59.130
pcu_lane,130,6,6,58.556,59.130,68.315,68.985
pcu_lane,130,6,10,58.556,98.550,68.315,108.405
pcu_lane,130,6,11,58.556,108.405,68.315,118.260
pcu_lane,130,6,12,58.556,118.260,68.315,128.115
pcu_lane,130,7,1,68.315,9.855,78.074,19.710
pcu_lane,130,7,3,68.315,29.565,78.074,39.420
pcu_lane,130,7,5,68.315,49.275,78.074,59.130
pcu_lane,130,8,2,78.074,19.710,87.833,29.565
pcu_lane,130,8,3,78.074,29.565,87.833,39.420
pcu_lane,130,9,0,87.833,0.000,97.593,9.855
pcu_lane,130,9,1,87.833,9.855,97.593,19.710
pcu_lane,130,9,3,87.833,29.565,97.593,39.420
pcu_lane,130,9,5,87.833,49.275,97.593,59.130
pcu_lane,130,10,3,97.593,29.565,107.352,39.420
pcu_lane,130,10,5,97.593,49.275,107.352,59.130
pcu_lane,130,10,6,97.593,59.130,107.352,68.985
pcu_lane,130,10,7,97.593,68.985,107.352,78.840
pcu_lane,130,10,11,97.593,108.405,107.352,118.260
pcu_lane,130,11,1,107.352,9.855,117.111,19.710
pcu_lane,130,11,2,107.352,19.710,117.111,29.565
pcu_lane,130,11,3,107.352,29.565,117.111,39.420
pcu_lane,130,11,5,107.352,49.275,117.111,59.130
pcu_lane,130,11,7,107.352,68.985,117.111,78.840
pcu_lane,130,11,8,107.352,78.840,117.111,88.695
pcu_lane,130,11,15,107.352,147.825,117.111,157.680
pcu_lane,130,12,1,117.111,9.855,126.871,19.710
pcu_lane,130,12,2,117.111,19.710,126.871,29.565
pcu_lane,130,12,4,117.111,39.420,126.871,49.275
pcu_lane,130,12,5,117.111,49.275,126.871,59.130
pcu_lane,130,13,4,126.871,39.420,136.630,49.275
pcu_lane,130,14,2,136.630,19.710,146.389,29.565
pcu_lane,130,14,3,136.630,29.565,146.389,39.420
pcu_lane,130,14,6,136.630,59.130,146.389,68.985
pcu_lane,130,15,1,146.389,9.855,156.148,19.710
pcu_lane,130,15,2,146.389,19.710,156.148,29.565
pcu_lane,130,15,6,146.389,59.130,156.148,68.985
pcu_lane,130,15,8,146.389,78.840,156.148,88.695
pcu_lane,130,15,10,146.389,98.550,156.148,108.405
pcu_lane,130,15,11,146.389,108.405,156.148,118.260
pcu_lane,130,15,13,146.389,128.115,156.148,137.970
pcu_lane,130,16,5,156.148,49.275,165.908,59.130
pcu_lane,130,16,8,156.148,78.840,165.908,88.695
pcu_lane,130,16,12,156.148,118.260,165.908,128.115
pcu_lane,130,18,2,175.667,19.710,185.426,29.565
pcu_lane,130,18,6,175.667,59.130,185.426,68.985
pcu_lane,130,18,7,175.667,68.985,185.426,78.840
pcu_lane,130,19,5,185.426,49.275,195.185,59.130
pcu_lane,130,19,9,185.426,88.695,195.185,98.550
pcu_lane,130,20,5,195.185,49.275,204.945,59.130
pcu_lane,130,20,8,195.185,78.840,204.945,88.695
pcu_lane,130,20,9,195.185,88.695,204.945,98.550
pcu_lane,379,1,14,9.759,137.970,19.519,147.825
pcu_lane,379,2,5,19.519,49.275,29.278,59.130
pcu_lane,379,3,3,29.278,29.565,39.037,39.420
pcu_lane,379,3,4,29.278,39.420,39.037,49.275
pcu_lane,379,3,5,29.278,49.275,39.037,59.130
pcu_lane,379,3,6,29.278,59.130,39.037,68.985
pcu_lane,379,4,0,39.037,0.000,48.796,9.855
pcu_lane,379,4,1,39.037,9.855,48.796,19.710
pcu_lane,379,4,2,39.037,19.710,48.796,29.565
pcu_lane,379,4,5,39.037,49.275,48.796,59.130
pcu_lane,379,4,6,39.037,59.130,48.796,68.985
pcu_lane,379,5,0,48.796,0.000,58.556,9.855
pcu_lane,379,5,3,48.796,29.565,58.556,39.420
pcu_lane,379,5,5,48.796,49.275,58.556,59.130
pcu_lane,379,5,6,48.796,59.130,58.556,68.985
pcu_lane,379,6,2,58.556,19.710,68.315,29.565
pcu_lane,379,6,4,58.556,39.420,68.315,49.275
pcu_lane,379,6,5,58.556,49.275,68.315,59.130
pcu_lane,379,6,7,58.556,68.985,68.315,78.840
pcu_lane,379,6,8,58.556,78.840,68.315,88.695
pcu_lane,379,6,9,58.556,88.695,68.315,98.550
pcu_lane,379,6,10,58.556,98.550,68.315,108.405
pcu_lane,379,7,2,68.315,19.710,78.074,29.565
pcu_lane,379,8,1,78.074,9.855,87.833,19.710
pcu_lane,379,8,2,78.074,19.710,87.833,29.565
pcu_lane,379,8,3,78.074,29.565,87.833,39.420
pcu_lane,379,9,2,87.833,19.710,97.593,29.565
pcu_lane,379,9,3,87.833,29.565,97.593,39.420
pcu_lane,379,9,4,87.833,39.420,97.593,49.275
pcu_lane,379,10,2,97.593,19.710,107.352,29.565
pcu_lane,379,10,6,97.593,59.130,107.352,68.985
pcu_lane,379,10,7,97.593,68.985,107.352,78.840
pcu_lane,379,10,11,97.593,108.405,107.352,118.260
pcu_lane,379,11,1,107.352,9.855,117.111,19.710
pcu_lane,379,11,2,107.352,19.710,117.111,29.565
pcu_lane,379,11,6,107.352,59.130,117.111,68.985
pcu_lane,379,11,11,107.352,108.405,117.111,118.260
pcu_lane,379,12,0,117.111,0.000,126.871,9.855
pcu_lane,379,12,4,117.111,39.420,126.871,49.275
pcu_lane,379,12,5,117.111,49.275,126.871,59.130
pcu_lane,379,12,7,117.111,68.985,126.871,78.840
pcu_lane,379,12,12,117.111,118.260,126.871,128.115
pcu_lane,379,13,2,126.871,19.710,136.630,29.565
pcu_lane,379,13,3,126.871,29.565,136.630,39.420
pcu_lane,379,13,6,126.871,59.130,136.630,68.985
pcu_lane,379,14,4,136.630,39.420,146.389,49.275
pcu_lane,379,15,1,146.389,9.855,156.148,19.710
pcu_lane,379,15,3,146.389,29.565,156.148,39.420
pcu_lane,379,15,12,146.389,118.260,156.148,128.115
pcu_lane,379,16,2,156.148,19.710,165.908,29.565
pcu_lane,379,16,3,156.148,29.565,165.908,39.420
pcu_lane,379,16,8,156.148,78.840,165.908,88.695
pcu_lane,379,16,14,156.148,137.970,165.908,147.825
pcu_lane,379,17,1,165.908,9.855,175.667,19.710
pcu_lane,379,18,2,175.667,19.710,185.426,29.565
pcu_lane,379,18,3,175.667,29.565,185.426,39.420
pcu_lane,379,18,4,175.667,39.420,185.426,49.275
pcu_lane,379,18,5,175.667,49.275,185.426,59.130
pcu_lane,379,18,6,175.667,59.130,185.426,68.985
pcu_lane,379,18,7,175.667,68.985,185.426,78.840
pcu_lane,379,18,10,175.667,98.550,185.426,108.405
pcu_lane,379,19,5,185.426,49.275,195.185,59.130
pcu_lane,379,19,9,185.426,88.695,195.185,98.550
pcu_lane,379,20,2,195.185,19.710,204.945,29.565
pcu_lane,379,20,3,195.185,29.565,204.945,39.420
pcu_lane,379,20,5,195.185,49.275,204.945,59.130
pcu_lane,379,20,6,195.185,59.130,204.945,68.985
pcu_lane,379,20,7,195.185,68.985,204.945,78.840
pcu_lane,379,20,10,195.185,98.550,204.945,108.405
pcu_lane,379,20,15,195.185,147.825,204.945,157.680
pcu_lane,379,21,4,204.945,39.420,214.704,49.275
pcu_lane,263,2,5,19.519,49.275,29.278,59.130
pcu_lane,263,2,7,19.519,68.985,29.278,78.840
pcu_lane,263,3,3,29.278,29.565,39.037,39.420
pcu_lane,263,3,6,29.278,59.130,39.037,68.985
pcu_lane,263,3,8,29.278,78.840,39.037,88.695
pcu_lane,263,4,6,39.037,59.130,48.796,68.985
pcu_lane,263,5,0,48.796,0.000,58.556,9.855
pcu_lane,263,5,3,48.796,29.565,58.556,39.420
pcu_lane,263,5,6,48.796,59.130,58.556,68.985
pcu_lane,263,5,7,48.796,68.985,58.556,78.840
pcu_lane,263,5,9,48.796,88.695,58.556,98.550
pcu_lane,263,5,13,48.796,128.115,58.556,137.970
pcu_lane,263,6,0,58.556,0.000,68.315,9.855
pcu_lane,263,6,1,58.556,9.855,68.315,19.710
pcu_lane,263,6,6,58.556,59.130,68.315,68.985
pcu_lane,263,6,7,58.556,68.985,68.315,78.840
pcu_lane,263,6,9,58.556,88.695,68.315,98.550
pcu_lane,263,6,13,58.556,128.115,68.315,137.970
pcu_lane,263,7,0,68.315,0.000,78.074,9.855
pcu_lane,263,7,1,68.315,9.855,78.074,19.710
pcu_lane,263,7,3,68.315,29.565,78.074,39.420
pcu_lane,263,7,5,68.315,49.275,78.074,59.130
pcu_lane,263,8,1,78.074,9.855,87.833,19.710
pcu_lane,263,8,3,78.074,29.565,87.833,39.420
pcu_lane,263,8,4,78.074,39.420,87.833,49.275
pcu_lane,263,10,1,97.593,9.855,107.352,19.710
pcu_lane,263,10,4,97.593,39.420,107.352,49.275
pcu_lane,263,10,7,97.593,68.985,107.352,78.840
pcu_lane,263,10,8,97.593,78.840,107.352,88.695
pcu_lane,263,10,9,97.593,88.695,107.352,98.550
pcu_lane,263,10,10,97.593,98.550,107.352,108.405
pcu_lane,263,11,4,107.352,39.420,117.111,49.275
pcu_lane,263,11,9,107.352,88.695,117.111,98.550
pcu_lane,263,11,14,107.352,137.970,117.111,147.825
pcu_lane,263,12,2,117.111,19.710,126.871,29.565
pcu_lane,263,12,3,117.111,29.565,126.871,39.420
pcu_lane,263,12,6,117.111,59.130,126.871,68.985
pcu_lane,263,13,2,126.871,19.710,136.630,29.565
pcu_lane,263,13,3,126.871,29.565,136.630,39.420
pcu_lane,263,13,5,126.871,49.275,136.630,59.130
pcu_lane,263,14,3,136.630,29.565,146.389,39.420
pcu_lane,263,14,4,136.630,39.420,146.389,49.275
pcu_lane,263,14,5,136.630,49.275,146.389,59.130
pcu_lane,263,15,2,146.389,19.710,156.148,29.565
pcu_lane,263,15,3,146.389,29.565,156.148,39.420
pcu_lane,263,15,4,146.389,39.420,156.148,49.275
pcu_lane,263,15,12,146.389,118.260,156.148,128.115
pcu_lane,263,16,1,156.148,9.855,165.908,19.710
pcu_lane,263,16,4,156.148,39.420,165.908,49.275
pcu_lane,263,16,5,156.148,49.275,165.908,59.130
pcu_lane,263,16,10,156.148,98.550,165.908,108.405
pcu_lane,263,16,11,156.148,108.405,165.908,118.260
pcu_lane,263,16,13,156.148,128.115,165.908,137.970
pcu_lane,263,17,1,165.908,9.855,175.667,19.710
pcu_lane,263,17,2,165.908,19.710,175.667,29.565
pcu_lane,263,18,3,175.667,29.565,185.426,39.420
pcu_lane,263,18,4,175.667,39.420,185.426,49.275
pcu_lane,263,18,5,175.667,49.275,185.426,59.130
pcu_lane,263,18,6,175.667,59.130,185.426,68.985
pcu_lane,263,18,7,175.667,68.985,185.426,78.840
pcu_lane,263,18,8,175.667,78.840,185.426,88.695
pcu_lane,263,19,2,185.426,19.710,195.185,29.565
pcu_lane,263,19,3,185.426,29.565,195.185,39.420
pcu_lane,263,19,5,185.426,49.275,195.185,59.130
pcu_lane,263,20,3,195.185,29.565,204.945,39.420
pcu_lane,263,20,4,195.185,39.420,204.945,49.275
pcu_lane,263,20,5,195.185,49.275,204.945,59.130
pcu_lane,263,20,9,195.185,88.695,204.945,98.550
pcu_lane,263,20,12,195.185,118.260,204.945,128.115
pcu_lane,263,21,4,204.945,39.420,214.704,49.275
pcu_lane,263,21,5,204.945,49.275,214.704,59.130
pcu_lane,1,2,4,19.519,39.420,29.278,49.275
pcu_lane,1,2,6,19.519,59.130,29.278,68.985
pcu_lane,1,3,2,29.278,19.710,39.037,29.565
pcu_lane,1,3,4,29.278,39.420,39.037,49.275
pcu_lane,1,3,5,29.278,49.275,39.037,59.130
pcu_lane,1,3,6,29.278,59.130,39.037,68.985
pcu_lane,1,3,11,29.278,108.405,39.037,118.260
pcu_lane,1,4,1,39.037,9.855,48.796,19.710
pcu_lane,1,4,2,39.037,19.710,48.796,29.565
pcu_lane,1,4,5,39.037,49.275,48.796,59.130
pcu_lane,1,4,6,39.037,59.130,48.796,68.985
pcu_lane,1,5,5,48.796,49.275,58.556,59.130
pcu_lane,1,5,6,48.796,59.130,58.556,68.985
pcu_lane,1,5,8,48.796,78.840,58.556,88.695
pcu_lane,1,5,11,48.796,108.405,58.556,118.260
pcu_lane,1,5,12,48.796,118.260,58.556,128.115
pcu_lane,1,5,13,48.796,128.115,58.556,137.970
pcu_lane,1,6,4,58.556,39.420,68.315,49.275
pcu_lane,1,6,5,58.556,49.275,68.315,59.130
pcu_lane,1,6,11,58.556,108.405,68.315,118.260
pcu_lane,1,6,12,58.556,118.260,68.315,128.115
pcu_lane,1,7,0,68.315,0.000,78.074,9.855
pcu_lane,1,7,3,68.315,29.565,78.074,39.420
pcu_lane,1,7,4,68.315,39.420,78.074,49.275
pcu_lane,1,7,6,68.315,59.130,78.074,68.985
pcu_lane,1,8,5,78.074,49.275,87.833,59.130
pcu_lane,1,9,1,87.833,9.855,97.593,19.710
pcu_lane,1,9,2,87.833,19.710,97.593,29.565
pcu_lane,1,10,4,97.593,39.420,107.352,49.275
pcu_lane,1,10,5,97.593,49.275,107.352,59.130
pcu_lane,1,10,13,97.593,128.115,107.352,137.970
pcu_lane,1,10,14,97.593,137.970,107.352,147.825
pcu_lane,1,11,0,107.352,0.000,117.111,9.855
pcu_lane,1,11,2,107.352,19.710,117.111,29.565
pcu_lane,1,11,4,107.352,39.420,117.111,49.275
pcu_lane,1,11,7,107.352,68.985,117.111,78.840
pcu_lane,1,11,13,107.352,128.115,117.111,137.970
pcu_lane,1,12,1,117.111,9.855,126.871,19.710
pcu_lane,1,12,5,117.111,49.275,126.871,59.130
pcu_lane,1,12,6,117.111,59.130,126.871,68.985
pcu_lane,1,13,0,126.871,0.000,136.630,9.855
pcu_lane,1,13,5,126.871,49.275,136.630,59.130
pcu_lane,1,13,6,126.871,59.130,136.630,68.985
pcu_lane,1,14,2,136.630,19.710,146.389,29.565
pcu_lane,1,14,5,136.630,49.275,146.389,59.130
pcu_lane,1,15,1,146.389,9.855,156.148,19.710
pcu_lane,1,15,2,146.389,19.710,156.148,29.565
pcu_lane,1,15,3,146.389,29.565,156.148,39.420
pcu_lane,1,15,5,146.389,49.275,156.148,59.130
pcu_lane,1,15,8,146.389,78.840,156.148,88.695
pcu_lane,1,16,4,156.148,39.420,165.908,49.275
pcu_lane,1,16,15,156.148,147.825,165.908,157.680
pcu_lane,1,17,2,165.908,19.710,175.667,29.565
pcu_lane,1,17,6,165.908,59.130,175.667,68.985
pcu_lane,1,18,3,175.667,29.565,185.426,39.420
pcu_lane,1,18,4,175.667,39.420,185.426,49.275
pcu_lane,1,18,5,175.667,49.275,185.426,59.130
pcu_lane,1,18,6,175.667,59.130,185.426,68.985
pcu_lane,1,18,8,175.667,78.840,185.426,88.695
pcu_lane,1,18,10,175.667,98.550,185.426,108.405
pcu_lane,1,19,2,185.426,19.710,195.185,29.565
pcu_lane,1,19,3,185.426,29.565,195.185,39.420
pcu_lane,1,19,4,185.426,39.420,195.185,49.275
pcu_lane,1,19,5,185.426,49.275,195.185,59.130
pcu_lane,1,19,6,185.426,59.130,195.185,68.985
pcu_lane,1,19,9,185.426,88.695,195.185,98.550
pcu_lane,1,20,5,195.185,49.275,204.945,59.130
pcu_lane,1,20,6,195.185,59.130,204.945,68.985
pcu_lane,1,20,7,195.185,68.985,204.945,78.840
pcu_lane,1,20,8,195.185,78.840,204.945,88.695
pcu_lane,1,21,3,204.945,29.565,214.704,39.420
pcu_lane,210,2,4,19.519,39.420,29.278,49.275
pcu_lane,210,2,9,19.519,88.695,29.278,98.550
pcu_lane,210,2,15,19.519,147.825,29.278,157.680
pcu_lane,210,3,1,29.278,9.855,39.037,19.710
pcu_lane,210,3,2,29.278,19.710,39.037,29.565
pcu_lane,210,3,4,29.278,39.420,39.037,49.275
pcu_lane,210,3,9,29.278,88.695,39.037,98.550
pcu_lane,210,4,1,39.037,9.855,48.796,19.710
pcu_lane,210,4,2,39.037,19.710,48.796,29.565
pcu_lane,210,4,3,39.037,29.565,48.796,39.420
pcu_lane,210,5,2,48.796,19.710,58.556,29.565
pcu_lane,210,5,6,48.796,59.130,58.556,68.985
pcu_lane,210,5,7,48.796,68.985,58.556,78.840
pcu_lane,210,5,13,48.796,128.115,58.556,137.970
pcu_lane,210,6,0,58.556,0.000,68.315,9.855
pcu_lane,210,6,4,58.556,39.420,68.315,49.275
pcu_lane,210,6,9,58.556,88.695,68.315,98.550
pcu_lane,210,6,11,58.556,108.405,68.315,118.260
pcu_lane,210,7,0,68.315,0.000,78.074,9.855
pcu_lane,210,7,1,68.315,9.855,78.074,19.710
pcu_lane,210,7,2,68.315,19.710,78.074,29.565
pcu_lane,210,7,6,68.315,59.130,78.074,68.985
pcu_lane,210,8,0,78.074,0.000,87.833,9.855
pcu_lane,210,8,1,78.074,9.855,87.833,19.710
pcu_lane,210,8,2,78.074,19.710,87.833,29.565
pcu_lane,210,8,5,78.074,49.275,87.833,59.130
pcu_lane,210,9,0,87.833,0.000,97.593,9.855
pcu_lane,210,9,5,87.833,49.275,97.593,59.130
pcu_lane,210,9,6,87.833,59.130,97.593,68.985
pcu_lane,210,10,1,97.593,9.855,107.352,19.710
pcu_lane,210,10,4,97.593,39.420,107.352,49.275
pcu_lane,210,10,6,97.593,59.130,107.352,68.985
pcu_lane,210,10,7,97.593,68.985,107.352,78.840
pcu_lane,210,10,9,97.593,88.695,107.352,98.550
pcu_lane,210,10,14,97.593,137.970,107.352,147.825
pcu_lane,210,11,2,107.352,19.710,117.111,29.565
pcu_lane,210,11,3,107.352,29.565,117.111,39.420
pcu_lane,210,11,5,107.352,49.275,117.111,59.130
pcu_lane,210,11,11,107.352,108.405,117.111,118.260
pcu_lane,210,11,14,107.352,137.970,117.111,147.825
pcu_lane,210,12,0,117.111,0.000,126.871,9.855
pcu_lane,210,12,3,117.111,29.565,126.871,39.420
pcu_lane,210,12,4,117.111,39.420,126.871,49.275
pcu_lane,210,13,1,126.871,9.855,136.630,19.710
pcu_lane,210,13,5,126.871,49.275,136.630,59.130
pcu_lane,210,14,2,136.630,19.710,146.389,29.565
pcu_lane,210,14,3,136.630,29.565,146.389,39.420
pcu_lane,210,14,5,136.630,49.275,146.389,59.130
pcu_lane,210,14,6,136.630,59.130,146.389,68.985
pcu_lane,210,15,7,146.389,68.985,156.148,78.840
pcu_lane,210,15,8,146.389,78.840,156.148,88.695
pcu_lane,210,15,9,146.389,88.695,156.148,98.550
pcu_lane,210,16,0,156.148,0.000,165.908,9.855
pcu_lane,210,16,3,156.148,29.565,165.908,39.420
pcu_lane,210,16,12,156.148,118.260,165.908,128.115
pcu_lane,210,17,2,165.908,19.710,175.667,29.565
pcu_lane,210,17,4,165.908,39.420,175.667,49.275
pcu_lane,210,17,6,165.908,59.130,175.667,68.985
pcu_lane,210,17,9,165.908,88.695,175.667,98.550
pcu_lane,210,18,2,175.667,19.710,185.426,29.565
pcu_lane,210,18,4,175.667,39.420,185.426,49.275
pcu_lane,210,18,6,175.667,59.130,185.426,68.985
pcu_lane,210,18,8,175.667,78.840,185.426,88.695
pcu_lane,210,19,4,185.426,39.420,195.185,49.275
pcu_lane,210,19,8,185.426,78.840,195.185,88.695
pcu_lane,210,19,9,185.426,88.695,195.185,98.550
pcu_lane,210,20,3,195.185,29.565,204.945,39.420
pcu_lane,210,20,5,195.185,49.275,204.945,59.130
pcu_lane,210,20,7,195.185,68.985,204.945,78.840
pcu_lane,210,21,5,204.945,49.275,214.704,59.130
pcu_lane,210,21,6,204.945,59.130,214.704,68.985
pcu_lane,234,1,6,9.759,59.130,19.519,68.985
pcu_lane,234,2,4,19.519,39.420,29.278,49.275
pcu_lane,234,3,5,29.278,49.275,39.037,59.130
pcu_lane,234,3,6,29.278,59.130,39.037,68.985
pcu_lane,234,4,1,39.037,9.855,48.796,19.710
pcu_lane,234,5,1,48.796,9.855,58.556,19.710
pcu_lane,234,5,2,48.796,19.710,58.556,29.565
pcu_lane,234,5,4,48.796,39.420,58.556,49.275
pcu_lane,234,5,5,48.796,49.275,58.556,59.130
pcu_lane,234,5,6,48.796,59.130,58.556,68.985
pcu_lane,234,5,11,48.796,108.405,58.556,118.260
pcu_lane,234,5,12,48.796,118.260,58.556,128.115
pcu_lane,234,5,13,48.796,128.115,58.556,137.970
pcu_lane,234,5,14,48.796,137.970,58.556,147.825
pcu_lane,234,6,0,58.556,0.000,68.315,9.855
pcu_lane,234,6,1,58.556,9.855,68.315,19.710
pcu_lane,234,6,2,58.556,19.710,68.315,29.565
pcu_lane,234,6,7,58.556,68.985,68.315,78.840
pcu_lane,234,6,9,58.556,88.695,68.315,98.550
pcu_lane,234,7,0,68.315,0.000,78.074,9.855
pcu_lane,234,7,1,68.315,9.855,78.074,19.710
pcu_lane,234,7,3,68.315,29.565,78.074,39.420
pcu_lane,234,7,6,68.315,59.130,78.074,68.985
pcu_lane,234,7,12,68.315,118.260,78.074,128.115
pcu_lane,234,8,0,78.074,0.000,87.833,9.855
pcu_lane,234,8,2,78.074,19.710,87.833,29.565
pcu_lane,234,8,3,78.074,29.565,87.833,39.420
pcu_lane,234,8,4,78.074,39.420,87.833,49.275
pcu_lane,234,8,7,78.074,68.985,87.833,78.840
pcu_lane,234,9,0,87.833,0.000,97.593,9.855
pcu_lane,234,9,1,87.833,9.855,97.593,19.710
pcu_lane,234,9,3,87.833,29.565,97.593,39.420
pcu_lane,234,9,4,87.833,39.420,97.593,49.275
pcu_lane,234,10,0,97.593,0.000,107.352,9.855
pcu_lane,234,10,4,97.593,39.420,107.352,49.275
pcu_lane,234,10,5,97.593,49.275,107.352,59.130
pcu_lane,234,10,6,97.593,59.130,107.352,68.985
pcu_lane,234,11,4,107.352,39.420,117.111,49.275
pcu_lane,234,11,5,107.352,49.275,117.111,59.130
pcu_lane,234,11,6,107.352,59.130,117.111,68.985
pcu_lane,234,11,8,107.352,78.840,117.111,88.695
pcu_lane,234,11,14,107.352,137.970,117.111,147.825
pcu_lane,234,12,1,117.111,9.855,126.871,19.710
pcu_lane,234,12,6,117.111,59.130,126.871,68.985
pcu_lane,234,13,2,126.871,19.710,136.630,29.565
pcu_lane,234,13,3,126.871,29.565,136.630,39.420
pcu_lane,234,13,5,126.871,49.275,136.630,59.130
pcu_lane,234,13,6,126.871,59.130,136.630,68.985
pcu_lane,234,14,1,136.630,9.855,146.389,19.710
pcu_lane,234,14,2,136.630,19.710,146.389,29.565
pcu_lane,234,14,5,136.630,49.275,146.389,59.130
pcu_lane,234,15,3,146.389,29.565,156.148,39.420
pcu_lane,234,15,6,146.389,59.130,156.148,68.985
pcu_lane,234,15,9,146.389,88.695,156.148,98.550
pcu_lane,234,15,12,146.389,118.260,156.148,128.115
pcu_lane,234,15,13,146.389,128.115,156.148,137.970
pcu_lane,234,16,2,156.148,19.710,165.908,29.565
pcu_lane,234,16,4,156.148,39.420,165.908,49.275
pcu_lane,234,17,3,165.908,29.565,175.667,39.420
pcu_lane,234,17,6,165.908,59.130,175.667,68.985
pcu_lane,234,17,8,165.908,78.840,175.667,88.695
pcu_lane,234,18,0,175.667,0.000,185.426,9.855
pcu_lane,234,18,1,175.667,9.855,185.426,19.710
pcu_lane,234,18,2,175.667,19.710,185.426,29.565
pcu_lane,234,18,4,175.667,39.420,185.426,49.275
pcu_lane,234,18,6,175.667,59.130,185.426,68.985
pcu_lane,234,19,4,185.426,39.420,195.185,49.275
pcu_lane,234,19,5,185.426,49.275,195.185,59.130
pcu_lane,234,19,9,185.426,88.695,195.185,98.550
pcu_lane,234,20,3,195.185,29.565,204.945,39.420
pcu_lane,234,20,4,195.185,39.420,204.945,49.275
pcu_lane,29,1,15,9.759,147.825,19.519,157.680
pcu_lane,29,2,7,19.519,68.985,29.278,78.840
pcu_lane,29,3,3,29.278,29.565,39.037,39.420
pcu_lane,29,4,0,39.037,0.000,48.796,9.855
pcu_lane,29,4,1,39.037,9.855,48.796,19.710
pcu_lane,29,4,3,39.037,29.565,48.796,39.420
pcu_lane,29,4,5,39.037,49.275,48.796,59.130
pcu_lane,29,4,12,39.037,118.260,48.796,128.115
pcu_lane,29,5,0,48.796,0.000,58.556,9.855
pcu_lane,29,5,2,48.796,19.710,58.556,29.565
pcu_lane,29,5,5,48.796,49.275,58.556,59.130
pcu_lane,29,6,0,58.556,0.000,68.315,9.855
pcu_lane,29,6,7,58.556,68.985,68.315,78.840
pcu_lane,29,6,12,58.556,118.260,68.315,128.115
pcu_lane,29,7,1,68.315,9.855,78.074,19.710
pcu_lane,29,7,2,68.315,19.710,78.074,29.565
pcu_lane,29,8,0,78.074,0.000,87.833,9.855
pcu_lane,29,8,2,78.074,19.710,87.833,29.565
pcu_lane,29,8,3,78.074,29.565,87.833,39.420
pcu_lane,29,8,4,78.074,39.420,87.833,49.275
pcu_lane,29,8,6,78.074,59.130,87.833,68.985
pcu_lane,29,9,2,87.833,19.710,97.593,29.565
pcu_lane,29,9,3,87.833,29.565,97.593,39.420
pcu_lane,29,9,5,87.833,49.275,97.593,59.130
pcu_lane,29,10,0,97.593,0.000,107.352,9.855
pcu_lane,29,10,3,97.593,29.565,107.352,39.420
pcu_lane,29,10,9,97.593,88.695,107.352,98.550
pcu_lane,29,10,11,97.593,108.405,107.352,118.260
pcu_lane,29,10,12,97.593,118.260,107.352,128.115
pcu_lane,29,11,4,107.352,39.420,117.111,49.275
pcu_lane,29,11,5,107.352,49.275,117.111,59.130
pcu_lane,29,11,6,107.352,59.130,117.111,68.985
pcu_lane,29,11,8,107.352,78.840,117.111,88.695
pcu_lane,29,11,9,107.352,88.695,117.111,98.550
pcu_lane,29,11,15,107.352,147.825,117.111,157.680
pcu_lane,29,12,2,117.111,19.710,126.871,29.565
pcu_lane,29,12,3,117.111,29.565,126.871,39.420
pcu_lane,29,12,4,117.111,39.420,126.871,49.275
pcu_lane,29,12,5,117.111,49.275,126.871,59.130
pcu_lane,29,12,6,117.111,59.130,126.871,68.985
pcu_lane,29,13,4,126.871,39.420,136.630,49.275
pcu_lane,29,14,2,136.630,19.710,146.389,29.565
pcu_lane,29,14,4,136.630,39.420,146.389,49.275
pcu_lane,29,14,5,136.630,49.275,146.389,59.130
pcu_lane,29,15,1,146.389,9.855,156.148,19.710
pcu_lane,29,15,4,146.389,39.420,156.148,49.275
pcu_lane,29,15,5,146.389,49.275,156.148,59.130
pcu_lane,29,15,9,146.389,88.695,156.148,98.550
pcu_lane,29,16,1,156.148,9.855,165.908,19.710
pcu_lane,29,16,6,156.148,59.130,165.908,68.985
pcu_lane,29,16,7,156.148,68.985,165.908,78.840
pcu_lane,29,16,10,156.148,98.550,165.908,108.405
pcu_lane,29,17,1,165.908,9.855,175.667,19.710
pcu_lane,29,17,2,165.908,19.710,175.667,29.565
pcu_lane,29,17,3,165.908,29.565,175.667,39.420
pcu_lane,29,17,4,165.908,39.420,175.667,49.275
pcu_lane,29,17,5,165.908,49.275,175.667,59.130
pcu_lane,29,17,6,165.908,59.130,175.667,68.985
pcu_lane,29,18,3,175.667,29.565,185.426,39.420
pcu_lane,29,18,4,175.667,39.420,185.426,49.275
pcu_lane,29,18,5,175.667,49.275,185.426,59.130
pcu_lane,29,18,6,175.667,59.130,185.426,68.985
pcu_lane,29,18,7,175.667,68.985,185.426,78.840
pcu_lane,29,19,3,185.426,29.565,195.185,39.420
pcu_lane,29,20,2,195.185,19.710,204.945,29.565
pcu_lane,29,20,3,195.185,29.565,204.945,39.420
pcu_lane,29,20,4,195.185,39.420,204.945,49.275
pcu_lane,29,20,5,195.185,49.275,204.945,59.130
pcu_lane,29,20,11,195.185,108.405,204.945,118.260
pcu_lane,29,21,1,204.945,9.855,214.704,19.710
pcu_lane,29,21,7,204.945,68.985,214.704,78.840
pcu_lane,83,0,6,0.000,59.130,9.759,68.985
pcu_lane,83,1,12,9.759,118.260,19.519,128.115
pcu_lane,83,2,5,19.519,49.275,29.278,59.130
pcu_lane,83,2,10,19.519,98.550,29.278,108.405
pcu_lane,83,4,1,39.037,9.855,48.796,19.710
pcu_lane,83,4,3,39.037,29.565,48.796,39.420
pcu_lane,83,4,4,39.037,39.420,48.796,49.275
pcu_lane,83,4,5,39.037,49.275,48.796,59.130
pcu_lane,83,5,2,48.796,19.710,58.556,29.565
pcu_lane,83,5,4,48.796,39.420,58.556,49.275
pcu_lane,83,5,6,48.796,59.130,58.556,68.985
pcu_lane,83,5,7,48.796,68.985,58.556,78.840
pcu_lane,83,5,10,48.796,98.550,58.556,108.405
pcu_lane,83,6,4,58.556,39.420,68.315,49.275
pcu_lane,83,6,5,58.556,49.275,68.315,59.130
pcu_lane,83,6,6,58.556,59.130,68.315,68.985
pcu_lane,83,6,14,58.556,137.970,68.315,147.825
pcu_lane,83,7,0,68.315,0.000,78.074,9.855
pcu_lane,83,7,1,68.315,9.855,78.074,19.710
pcu_lane,83,7,5,68.315,49.275,78.074,59.130
pcu_lane,83,8,2,78.074,19.710,87.833,29.565
pcu_lane,83,8,6,78.074,59.130,87.833,68.985
pcu_lane,83,9,1,87.833,9.855,97.593,19.710
pcu_lane,83,9,2,87.833,19.710,97.593,29.565
pcu_lane,83,9,5,87.833,49.275,97.593,59.130
pcu_lane,83,9,6,87.833,59.130,97.593,68.985
pcu_lane,83,10,1,97.593,9.855,107.352,19.710
pcu_lane,83,10,3,97.593,29.565,107.352,39.420
pcu_lane,83,10,4,97.593,39.420,107.352,49.275
pcu_lane,83,10,9,97.593,88.695,107.352,98.550
pcu_lane,83,10,10,97.593,98.550,107.352,108.405
pcu_lane,83,11,3,107.352,29.565,117.111,39.420
pcu_lane,83,11,4,107.352,39.420,117.111,49.275
pcu_lane,83,11,5,107.352,49.275,117.111,59.130
pcu_lane,83,11,7,107.352,68.985,117.111,78.840
pcu_lane,83,11,9,107.352,88.695,117.111,98.550
pcu_lane,83,11,11,107.352,108.405,117.111,118.260
pcu_lane,83,12,3,117.111,29.565,126.871,39.420
pcu_lane,83,12,5,117.111,49.275,126.871,59.130
pcu_lane,83,13,6,126.871,59.130,136.630,68.985
pcu_lane,83,14,3,136.630,29.565,146.389,39.420
pcu_lane,83,14,5,136.630,49.275,146.389,59.130
pcu_lane,83,15,1,146.389,9.855,156.148,19.710
pcu_lane,83,15,10,146.389,98.550,156.148,108.405
pcu_lane,83,16,0,156.148,0.000,165.908,9.855
pcu_lane,83,16,1,156.148,9.855,165.908,19.710
pcu_lane,83,16,3,156.148,29.565,165.908,39.420
pcu_lane,83,16,4,156.148,39.420,165.908,49.275
pcu_lane,83,16,9,156.148,88.695,165.908,98.550
pcu_lane,83,16,11,156.148,108.405,165.908,118.260
pcu_lane,83,17,0,165.908,0.000,175.667,9.855
pcu_lane,83,17,5,165.908,49.275,175.667,59.130
pcu_lane,83,18,1,175.667,9.855,185.426,19.710
pcu_lane,83,18,2,175.667,19.710,185.426,29.565
pcu_lane,83,18,3,175.667,29.565,185.426,39.420
pcu_lane,83,18,5,175.667,49.275,185.426,59.130
pcu_lane,83,19,2,185.426,19.710,195.185,29.565
pcu_lane,83,19,3,185.426,29.565,195.185,39.420
pcu_lane,83,19,6,185.426,59.130,195.185,68.985
pcu_lane,83,19,7,185.426,68.985,195.185,78.840
pcu_lane,83,19,8,185.426,78.840,195.185,88.695
pcu_lane,83,19,9,185.426,88.695,195.185,98.550
pcu_lane,83,19,10,185.426,98.550,195.185,108.405
pcu_lane,83,20,3,195.185,29.565,204.945,39.420
pcu_lane,83,20,4,195.185,39.420,204.945,49.275
pcu_lane,83,20,6,195.185,59.130,204.945,68.985
pcu_lane,83,20,8,195.185,78.840,204.945,88.695
pcu_lane,83,20,9,195.185,88.695,204.945,98.550
pcu_lane,83,20,10,195.185,98.550,204.945,108.405
pcu_lane,83,21,4,204.945,39.420,214.704,49.275
pcu_lane,83,21,6,204.945,59.130,214.704,68.985
pcu_lane,208,1,6,9.759,59.130,19.519,68.985
pcu_lane,208,2,2,19.519,19.710,29.278,29.565
pcu_lane,208,2,7,19.519,68.985,29.278,78.840
pcu_lane,208,3,2,29.278,19.710,39.037,29.565
pcu_lane,208,3,3,29.278,29.565,39.037,39.420
pcu_lane,208,3,4,29.278,39.420,39.037,49.275
pcu_lane,208,3,6,29.278,59.130,39.037,68.985
pcu_lane,208,4,2,39.037,19.710,48.796,29.565
pcu_lane,208,4,5,39.037,49.275,48.796,59.130
pcu_lane,208,5,1,48.796,9.855,58.556,19.710
pcu_lane,208,5,6,48.796,59.130,58.556,68.985
pcu_lane,208,5,9,48.796,88.695,58.556,98.550
pcu_lane,208,6,0,58.556,0.000,68.315,9.855
pcu_lane,208,6,1,58.556,9.855,68.315,19.710
pcu_lane,208,6,3,58.556,29.565,68.315,39.420
pcu_lane,208,6,6,58.556,59.130,68.315,68.985
pcu_lane,208,6,7,58.556,68.985,68.315,78.840
pcu_lane,208,6,13,58.556,128.115,68.315,137.970
pcu_lane,208,7,1,68.315,9.855,78.074,19.710
pcu_lane,208,7,4,68.315,39.420,78.074,49.275
pcu_lane,208,7,6,68.315,59.130,78.074,68.985
pcu_lane,208,8,3,78.074,29.565,87.833,39.420
pcu_lane,208,8,5,78.074,49.275,87.833,59.130
pcu_lane,208,8,6,78.074,59.130,87.833,68.985
pcu_lane,208,9,1,87.833,9.855,97.593,19.710
pcu_lane,208,9,3,87.833,29.565,97.593,39.420
pcu_lane,208,9,7,87.833,68.985,97.593,78.840
pcu_lane,208,10,2,97.593,19.710,107.352,29.565
pcu_lane,208,10,3,97.593,29.565,107.352,39.420
pcu_lane,208,10,4,97.593,39.420,107.352,49.275
pcu_lane,208,10,6,97.593,59.130,107.352,68.985
pcu_lane,208,10,7,97.593,68.985,107.352,78.840
pcu_lane,208,10,10,97.593,98.550,107.352,108.405
pcu_lane,208,10,11,97.593,108.405,107.352,118.260
pcu_lane,208,11,3,107.352,29.565,117.111,39.420
pcu_lane,208,11,6,107.352,59.130,117.111,68.985
pcu_lane,208,11,7,107.352,68.985,117.111,78.840
pcu_lane,208,11,9,107.352,88.695,117.111,98.550
pcu_lane,208,11,10,107.352,98.550,117.111,108.405
pcu_lane,208,12,1,117.111,9.855,126.871,19.710
pcu_lane,208,12,5,117.111,49.275,126.871,59.130
pcu_lane,208,12,6,117.111,59.130,126.871,68.985
pcu_lane,208,13,3,126.871,29.565,136.630,39.420
pcu_lane,208,13,5,126.871,49.275,136.630,59.130
pcu_lane,208,13,6,126.871,59.130,136.630,68.985
pcu_lane,208,14,2,136.630,19.710,146.389,29.565
pcu_lane,208,14,3,136.630,29.565,146.389,39.420
pcu_lane,208,14,4,136.630,39.420,146.389,49.275
pcu_lane,208,14,6,136.630,59.130,146.389,68.985
pcu_lane,208,14,13,136.630,128.115,146.389,137.970
pcu_lane,208,15,2,146.389,19.710,156.148,29.565
pcu_lane,208,15,5,146.389,49.275,156.148,59.130
pcu_lane,208,15,9,146.389,88.695,156.148,98.550
pcu_lane,208,16,1,156.148,9.855,165.908,19.710
pcu_lane,208,16,3,156.148,29.565,165.908,39.420
pcu_lane,208,16,6,156.148,59.130,165.908,68.985
pcu_lane,208,16,9,156.148,88.695,165.908,98.550
pcu_lane,208,17,2,165.908,19.710,175.667,29.565
pcu_lane,208,17,6,165.908,59.130,175.667,68.985
pcu_lane,208,18,2,175.667,19.710,185.426,29.565
pcu_lane,208,18,4,175.667,39.420,185.426,49.275
pcu_lane,208,19,3,185.426,29.565,195.185,39.420
pcu_lane,208,19,4,185.426,39.420,195.185,49.275
pcu_lane,208,19,6,185.426,59.130,195.185,68.985
pcu_lane,208,19,7,185.426,68.985,195.185,78.840
pcu_lane,208,19,10,185.426,98.550,195.185,108.405
pcu_lane,208,19,11,185.426,108.405,195.185,118.260
pcu_lane,208,20,3,195.185,29.565,204.945,39.420
pcu_lane,208,20,4,195.185,39.420,204.945,49.275
pcu_lane,208,20,9,195.185,88.695,204.945,98.550
pcu_lane,208,20,10,195.185,98.550,204.945,108.405
