ECO stage on a real hold miss
=============================

The ECO stage (``make eco``, ``flow/eco.tcl``) had only run with nothing to
repair. Two faults were found in it by reading the script. It repaired and
reported mode ``func`` alone, which is how the shift-hold miss of the first
routed run (``clock_tree_and_routing``) reached a sign-off run. It also read
the sign-off's extraction when that file was newer than the routed layout and
its own otherwise, so its result depended on whether and when a sign-off had
run.

Fix
---

- Scan shift is now a second timing mode of the flow once the tree stands,
  with scenes at SS and FF, so the hold repair after the clock tree, after
  global routing and in the ECO stage sees both modes at both corners. Each
  stage report lists the worst paths of all four scenes.
- The ECO stage always extracts the routed layout itself, so its result
  depends only on the committed inputs and the database content.
- Nets whose pins the repair added, removed, moved or resized lose their
  wires before the incremental global route, so that the detailed router
  wires them afresh.

Demonstration
-------------

We rebuilt the recorded miss on a copy of the routed database of
``clock_tree_and_routing`` (commit fe8bc92). In that run, repair had removed
the port buffer of the ring-clock chain. The copy lost the same buffer,
``scan_in_buffer_15``, and the two hold buffers behind it (``hold8856``,
``hold9142``), so that ``scan_in[15]`` drove the first flop of chain 15
(``u_ring.segment[141]``) directly. The net was routed again by the detailed
router, and the ECO stage then ran on that database with the constraints of
this commit::

   before: setup 29.7 ps, hold -22.6 ps, 0 limit violations
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 114 hold buffers.
   wires taken off 2 changed nets
       Completing 100% with 0 violations.
   after: setup 29.7 ps, hold 10.7 ps, 0 limit violations

Hold slack of the path into ``u_ring.segment[141]/SI``, from our own
extraction, by scene:

==============  ===========  ==========
scene           before ECO   after ECO
==============  ===========  ==========
func, SS        -22.6 ps     +24.6 ps
func, FF        -22.4 ps     +24.6 ps
shift, SS       -22.6 ps     +24.6 ps
shift, FF       -22.4 ps     +24.6 ps
==============  ===========  ==========

Both modes see the miss, because ``scan_in[15]`` is now timed on
``ring_clk`` in both. The worst hold of the block after the ECO is +10.7 ps
at FF (``u_matrix_array.u_ldl.data[6][1]/SI``), and the detailed router left
no violation. The hold repair also pads endpoints that meet hold only narrowly,
which is why it placed 114 buffers for one failing endpoint.

Not run: the sign-off on the repaired copy, which is no release database. The
sign-off of the release run covers the ECO stage as it runs in the flow.
