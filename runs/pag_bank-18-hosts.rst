Run pag_bank-18: where two builds of one commit part
====================================================

A second build of release 1.0 (commit ``21dbf2e``) by ``make signoff`` in a
fresh clone, on another machine of the same kind, gave a bank that failed
sign-off: setup at SS -6.48 ps (``reset_n$_DFF_P_/QN`` to
``u_exact.g_key[1].u_ram.u_macro/addr_in[4]``) and port-register skew
72.2 ps against 47.05. The stage hashes of that build were compared here
with those of release 1.0's build (run pag_bank-17) and with fresh runs of
the same stages.

Host: Intel Xeon, family 6 model 207, 15 cores at 2.3 GHz under KVM, with
AVX-512 and FMA; Debian 13, OpenROAD 26Q2. The other build's host was an
Intel Xeon at 2.0 GHz with AVX-512 and FMA.

The first database that differs
-------------------------------

============================ ================= ================= =================
Stage (sha256, 16 digits)    Release 1.0       Other build       This host, fresh
                                                                 clone, ``make``
============================ ================= ================= =================
``synth.v``                  76156024e5d99d4e  76156024e5d99d4e  76156024e5d99d4e
``floorplan.odb``            9426e155d27755b2  9426e155d27755b2  9426e155d27755b2
``pdn.odb``                  c414e002f1ba30a9  c414e002f1ba30a9  c414e002f1ba30a9
``scan.odb``                 837113f532e0bd42  837113f532e0bd42  837113f532e0bd42
``global_place.odb``         2b0e33ad604fa0d7  2b0e33ad604fa0d7  2b0e33ad604fa0d7
``placed.odb``               9e6121927f8d8ae4  9e6121927f8d8ae4  9e6121927f8d8ae4
``scan_stitch.odb``          f905a848e86c47a8  f905a848e86c47a8  f905a848e86c47a8
``cts.odb``                  e70b3008ef50f3c0  1c3f6d614c028a55  1c3f6d614c028a55
============================ ================= ================= =================

This host, in a fresh clone of ``21dbf2e`` with ``make cts-bank``, gave the
other build's tree stage byte for byte, so the hosts do not part. The tree
stage was then run again from the same ``scan_stitch.odb`` with the
stage's command alone, outside ``make``:

=============================================== ================= ===============
Tree stage, same input                          ``cts.odb``       HPWL after
                                                                  mirroring (um)
=============================================== ================= ===============
12 threads                                      e70b3008ef50f3c0  140685.5
1 thread                                        e70b3008ef50f3c0  140685.5
12 threads, unused variable ``PAD`` of 0 chars  e70b3008ef50f3c0  140685.5
12 threads, ``PAD`` of 10 chars                 1c3f6d614c028a55  140685.2
12 threads, ``PAD`` of 100 chars                1c3f6d614c028a55  140685.2
12 threads, ``PAD`` of 1000 chars               e70b3008ef50f3c0  140685.5
=============================================== ================= ===============

The result follows the size of the process environment, not the host or
the thread count. The two logs are the same line for line up to the last
``optimize_mirroring`` of the stage, whose reports differ in one line::

    [INFO DPL-0020] Mirrored 6853 instances
    [INFO DPL-0022] HPWL after           140685.5 u    (release 1.0)
    [INFO DPL-0022] HPWL after           140685.2 u    (other build)

Cause
-----

``optimize_mirroring`` ranks the nets by length before it tries to flip
the cells on their bounding boxes, and keeps each flip that leaves the
nets no longer. Its nets come from a table keyed by their addresses in
memory, and the sort is not stable, so nets of equal length are visited in
an order that follows the heap's layout. Environment strings (the clone's
path, ``PWD``, any variable) shift that layout, so the set of flipped cells
changes, and with it every later stage. On the other build's layout the
bank then missed setup on the reset's path into a memory address and the
port-register skew on the exact table's gated registers (see run
pag_bank-19 for both). Two clones at paths of the same length give the
same result, which is why the other build repeated itself.

The other possible cause was checked as well. Every stage sources
``flow/LEVEL/setup.tcl``, which the back-end stages' stamps did not list,
and no stamp held the thread count. ``setup.tcl`` last changed in
``b60c49d``, before either clean build started, and every log of run
pag_bank-17 reads ``Using 12 thread(s)``, so no stage of release 1.0 ran
on other inputs than its stamp names.

Fix
---

- ``mirror_cells`` in ``flow/lib/stage.tcl`` replaces ``optimize_mirroring``
  in the placement and tree stages. It ranks the nets by length, then by
  name, and keeps a flip only where it shortens the cell's nets. Two runs
  on the same database with environments of different sizes wrote the
  same database (``21d2366005ac6930``), 5,624 cells flipped for 1,700.9 um
  less wire. The stage's result changes from release 1.0, so every stage
  of both levels runs again.
- The later stages were run twice from release 1.0's tree, in two clones
  with ``PAD`` of 0 and 10 chars, at 6 threads each. Each came out byte
  for byte the same in both, and the same as release 1.0's at 12 threads:

  ==================== =================
  Stage                Both runs
  ==================== =================
  ``global_route.odb`` 37af8ca435fa55e6
  ``routed.odb``       dbab0f13cccb0b9d
  ``eco.odb``          a48b338ed9421348
  ``swapped.odb``      c485820fa11cda22
  ``final.odb``        bd078e2e2dfbe28e
  ==================== =================

  The fill ran to its end in one clone only: with both fills at once
  (25 GB each) the kernel stopped the other for memory.
- Every back-end stamp now lists ``flow/LEVEL/setup.tcl``, every stamp the
  sign-off tool's ``sdc.tcl`` that the SDCs source, and every stamp the
  thread count, which the Makefile pins at 12.
- Each run record from this one on names its host's processor.

Not checked
-----------

- The patch stage, which the bank did not take in release 1.0, under
  different environments.
- Hosts of another processor family: none is on hand.
