1400
1400
1400
1400
1400
0000
1400
1400
1400
1400
