ff01
ff01
ff01
ff01
ff01
