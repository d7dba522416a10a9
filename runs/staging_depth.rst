Staging depth
=============

The first synthesis of the full RTL at the planned ``STAGING_DEPTH`` of 8 gave
80,028 cells, against the 50,000 of the plan. The depth was then tried at the
ends of its legal range. Each run was a plain synthesis at the slow corner,
with the same libraries, constraints and seed, in its own build folder:

.. code-block:: sh

   make synth STAGING_DEPTH=N RESULTS_DIR=build/flow/depth_N

=====  ======  =========  ==================
Depth  Cells   Registers  Area (um2)
=====  ======  =========  ==================
4      79,338  9,571      14,211.6
8      80,028  10,147     14,488.8
16     85,253  11,299     15,199.9
=====  ======  =========  ==================

The area includes the 16 SRAMs and the sensor (4,774 um2). Each entry costs
about 86 cells over the 16 FIFOs, so no depth in the legal range comes near
50,000. The flow uses the depth nearest the plan's count, 4, which is set as
``STAGING_DEPTH`` in ``flow/settings.mk``. At depth 4, 7,360 of the 9,571
registers are in the 16 arbiters. No logic was added or removed to reach a
size.
