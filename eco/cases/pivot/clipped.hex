1400
1400
1401
1400
1400
