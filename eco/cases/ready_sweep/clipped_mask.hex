ff01
