1400
1400
