Release 1.7 run record (in progress)
====================================

Release 1.7 is test work: the bench grows, and the RTL, layouts and
recorded figures of all four levels stay as released at 9618c1c. This
record holds what has been run so far. The release is not signed off.

Done
----

- The locked limits were copied again. The derivative's outline
  (``die_area_um2`` at most 36,279.71) and energy goal
  (``energy_per_subband_nj`` at most 87.9) now stand in its locked limits,
  so its configuration drops them; ``signoff lock`` gives LOCK PASS (0 of
  116 locked files missing or changed). Review item L-5 is closed.
- The sign-off configurations of 1.4, the grade and the derivative, the
  grade's ``func`` constraints and the grade, derivative and ECO make files
  lost their opening header comments. Only comments changed.
- ``make views`` rebuilt all four layouts on an empty build folder. The
  derivative's ``scan_en`` report gives the figures of release 1.6
  (24 levels, +3,708.2 ps shift setup, +36.3 ps hold, R-1 hold +40.9 and
  +36.6 ps at FF). The layouts were not compared byte for byte with the
  1.6 build, which is no longer on the machine.
- CI on a clean clone of the first 1.7 commit passed in 16.1 minutes.

Reach today
-----------

``make l4-clips`` on the derivative, over the twelve runs of its bench
(cycles in which a lane saturates each value, all runs together):

====  =======  ===  ===  ===  ====  ===
lane  clipped   z    u    y   Gram  sum
====  =======  ===  ===  ===  ====  ===
0           7    0    4    3     0    0
1           7    2    3    2     0    0
2           9    0    3    6     0    0
3          15    0    6    9     0    0
====  =======  ===  ===  ===  ====  ===

Only ``test=invalid``, ``test=pivot`` and ``test=ring`` saturate
anything. z saturates in lane 1 alone, and no run saturates a Gram result
or an accumulator sum. The probe covers the lane's five narrowings only,
and has no binding for the two-lane block (review rows V-1 to V-4).

The scan_en tree of the derivative
----------------------------------

``scripts/ullapool_4lane/enable_tree.py`` reads the tree from the stage
DEFs of the derivative's build and names its cells by the prefix that
each repair gave them:

- After the scan stage, which takes out the chain that placement left and
  runs design repair over all 18,681 SE pins, the tree has 533 cells in
  17 levels, all slew repair buffers (``load_slew``). Slew repair built a
  chain of BUFx5 and BUFx6f stages across the die, not a balanced tree.
- The clock tree stage's hold repair put five hold buffers in series at
  the root (``hold``, 22 cells in all), and setup repair one rebuffer
  level (``rebuffer``, 18 cells): 571 cells in 23 levels.
- The final stages added one more hold buffer at the port: 572 cells in
  24 levels.

The 1.3 tree has 10 levels: 602 rebuffer and 235 slew repair cells, with
no hold buffer. So 17 of the derivative's levels come from slew repair and
6 from hold repair, one from setup repair. A later layout would build the
scan_en tree by plan after stitching (a fanout-bounded tree clustered by
location, with its cells kept from repair), and give the port's shift hold
its margin in the constraints' input delay, so that hold repair does not
stack buffers at the root. Nothing was changed in this release.

Not run
-------

- No new bench run or case exists yet: the narrowing inventory, the
  extended probe, the directed cases for every lane, part and size, and
  their hand mutants are open (review rows V-1 to V-4).
- The drain mutant's analysis and the sustained ``pc_out_ready`` hold are
  open (review row V-5).
- No ``make signoff``, ``--release`` or ``--record`` run was made for 1.7,
  so no mutant or coverage figure after the change exists.
