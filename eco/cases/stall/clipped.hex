1400
