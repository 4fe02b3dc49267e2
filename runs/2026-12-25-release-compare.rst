===================================
Release 1.1 against the current xdn
===================================

Release 1.2 adds the compact derivative through the configuration alone, so ``xdn`` must still
build the final DEF of release 1.1. The GDS writer puts the build time into the library and
cell headers, so a rebuild does not reproduce the GDS hash. This record compares a fresh build of
release 1.1 with the current ``xdn`` by its final DEF and a layout XOR, and shows that the
derivative's merge without time stamps repeats byte for byte.

Runs
====

The current ``xdn`` was built from an empty build folder with ``make gds THREADS=8`` on commit
``c75f3f6`` in 138 s. ``make release-compare`` then extracted commit ``fb709fe``, built it with
``make gds THREADS=8`` into an empty folder under ``build/release/`` (2.8 min), and compared the
two in 83 s. The whole target took 255 s and at most 2.7 GB of memory.

.. code-block:: text

   DEF
     release    88,622,348 bytes  sha256 2e40be0e9f33472fad5a14357a8ae13a4f4a5c01f564a7c7a31c4604066ebb21
     current    88,622,348 bytes  sha256 2e40be0e9f33472fad5a14357a8ae13a4f4a5c01f564a7c7a31c4604066ebb21
     byte for byte identical
   GDS
     release    89,406,648 bytes  sha256 4830f48b31e3385fbee1447f2b5f7e57c065ac81c2c141f6ee9e8ac38cfa34e9
     current    89,406,648 bytes  sha256 9395de87709eff934db4edbb014c112815d63e67912c445ad3689020593c03cd
     release  top cell xdn, 350 cells, dbu 0.001 um, extent (0,0;2316.48,1546.02)
     current  top cell xdn, 350 cells, dbu 0.001 um, extent (0,0;2316.48,1546.02)
   release compare: PASS, DEF identical and XOR clean on every layer

The XOR found no shape on any of the 34 layers, and every cell held the same labels, 2,646 in
all on the pin and text layers:

======================  ===================  ==========
layer                   shapes in each GDS   XOR shapes
======================  ===================  ==========
Cont, 6/0               8,620,266            0
Metal1, 8/0             5,841,385            0
Metal2, 10/0            2,762,487            0
Metal2 pin, 10/2        1,808,092            0
TopMetal1, 126/0        11,410               0
the other 29 layers     15,328,497 in all    0
======================  ===================  ==========

The release's tree was built with an absolute build path and the current one with
``build/``, so the DEF holds nothing that depends on the path. A second build of ``fb709fe``
with ``THREADS=4`` gave the same DEF hash. The router and the routed repair run on 8 threads
in both, since the Makefile sets their count apart from ``THREADS``.

GDS without time stamps
=======================

``scripts/merge_gds.py --no-timestamps``, which ``CONFIG=xdn_compact`` selects, was run twice on
the final DEF of ``xdn``, a minute apart. Both files had the SHA-256
``864dc945b2a63deac0350780055a82dfa8f2adfb25fbd0f5e7c8ee98517f9a17``, and each merge took
about 10 s. The same hash came out of the merge of ``xdn`` with its time stamps and of release
1.1's merge script, once the dates of their 351 header records were set to zero, so the change
leaves the bytes of the ``xdn`` GDS as they were apart from the dates.

Checks of the comparison
========================

A copy of the current final DEF with cell ``_1575_`` moved by one site (0.48 um), merged and
compared with the release, failed as it should, on the cell's Activ, GatPoly, Cont, Metal1,
Metal1 pin and pSD shapes:

.. code-block:: text

   first difference at line 132394
     release:     - _1575_ sg13g2_nand2_1 + PLACED ( 1274880 756000 ) N ;
     current:     - _1575_ sg13g2_nand2_1 + PLACED ( 1275360 756000 ) N ;
   FAIL XOR on layer 1/0 has 4 shapes
   FAIL XOR on layer 5/0 has 8 shapes
   FAIL XOR on layer 6/0 has 30 shapes
   FAIL XOR on layer 8/0 has 21 shapes
   FAIL XOR on layer 8/2 has 10 shapes
   FAIL XOR on layer 14/0 has 1 shapes
   release compare: FAIL on 7 items

``make checks-bad`` runs the small case ``tests/cases/release_compare_bad``, an unreadable GDS
and a missing DEF.

Not run
=======

The derivative's own GDS was not built here, so its merge without time stamps was shown on the
DEF of ``xdn`` only. KLayout's deep-mode XOR ran on one thread, whatever thread count its shape
store was given.
