ff01
ff01
