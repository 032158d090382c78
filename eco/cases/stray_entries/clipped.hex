1400
1400
1400
1400
1400
