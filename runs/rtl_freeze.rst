RTL freeze
==========

The RTL is frozen at the state that commit 896c0ac ("Pass the DMA reset
north with the bus and hold resets inactive in shift mode") left in ``rtl/``.
From here on a change of function goes through an ECO: the frozen RTL and
scripts stay as they are, and the change is a patch under ``eco/`` with its
own sign-off configuration.

Both levels reached GDS on this RTL, and the whole sign-off of the partition
(run r15) ended in SIGNOFF PASS. The top's whole sign-off run (t13) is
recorded in ``groningen_acl_signoff.rst``.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (mm2)
     - Utilization
     - Run
   * - ``acl_port``
     - 177.984
     - 222.75
     - 0.0396
     - 60.9% (cells, taps and macros over the core)
     - r15, sign-off ``placement``
   * - ``groningen_acl``
     - 466.56
     - 464.67
     - 0.2168
     -
     - t12, floorplan derivation in ``groningen_acl_floorplan.rst``

The partition was sized for 62% at its first placement and reads 60.9%
after routing, with scan, clock tree and 3,478 hold buffers in. The plan's
estimate of about 500 x 480 um rested on partitions of 65,000 cells; the
RTL gives 27,419 synthesized and 35,293 placed cells a partition with
``NUM_BANKS`` at 16, the top of its accepted range, so the outline is
smaller. Coverage is measured in CI from here on; it was 100% of lines and
branches in the partition's r15 sign-off.

Changes after freeze
--------------------

One bug fix entered the RTL after freeze, in place and not as an ECO,
because both levels are then rebuilt from the sources and signed off again:

.. list-table::
   :header-rows: 1

   * - Files
     - Change
     - Reason
   * - ``rtl/top/desc_pacer.sv``, ``rtl/top/port_link.sv``
     - The pacer also opens ``desc<n>_ready`` while the station at the partition holds one word and the station at the port is empty.
     - The bench run ``excess_hold`` found that the link lost one cycle after every hold of the partition's ingress of two cycles or more (1.150 held cycles for each excess update instead of 1.000). See ``doc/verification.rst``.

The partition's RTL did not change.

