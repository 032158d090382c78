1400
1401
