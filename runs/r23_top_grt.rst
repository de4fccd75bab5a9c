Run r23: the tree and global route again, with the trunk-site search
=====================================================================

Run r23 reran the tree and global routing stages of r22 (``make -f
flow/flow.mk top-grt``, 8 threads on cores 0 to 7, r22's placement kept by its
stage hash) with the site search of ``flow/top/clock.tcl`` that takes only a site
that no earlier trunk cell and no fixed cell overlaps.

* Tree and bounded setup repair: -442.8 ps, TNS -206.9 ns, 4,179 endpoints
  (``4_1_cts.log``).
* Global route: no overflow at its end, 31 minutes (3,508,787 um of wire, 8.7% of
  the resources, nothing on M8).

The legality check after global routing then failed again, on seven pairs:

.. code-block:: text

    clock_trunk_entry_1 (BUFx12f_ASAP7_75t_R) overlaps clock_lane_root (BUFx12f_ASAP7_75t_R)
    clock_trunk_north (BUFx12f_ASAP7_75t_R) overlaps clock_trunk_entry_1 (BUFx12f_ASAP7_75t_R)
    clock_trunk_north_east_2 (BUFx12f_ASAP7_75t_R) overlaps clock_tap_north_east_inner_2 (BUFx12f_ASAP7_75t_R)
    clock_trunk_north_east_3 (BUFx12f_ASAP7_75t_R) overlaps clock_tap_north_east_inner_1 (BUFx12f_ASAP7_75t_R)
    clock_trunk_south_east_2 (BUFx12f_ASAP7_75t_R) overlaps clock_tap_south_east_inner_2 (BUFx12f_ASAP7_75t_R)
    clock_trunk_south_east_3 (BUFx12f_ASAP7_75t_R) overlaps clock_tap_south_east_inner_1 (BUFx12f_ASAP7_75t_R)
    ring_clock_feed_3 (BUFx12f_ASAP7_75t_R) overlaps clock_trunk_south (BUFx12f_ASAP7_75t_R)

The script alone on r22's placement, with a print in the site test, showed the
cause: the search rejected the taken site and chose the row above
(``clock_tap_north_east_inner_2`` at y = 398.25 um), but the cell ended at
397.98 um. That row is mirrored (MX), and the script set the orientation after
the location, which left the cell's origin in place and flipped its outline down
by one row height, onto the site below. With the orientation set first, the same
trial placed the 60 fixed trunk cells with no overlapping pair. Run r24 repeats
the tree and global route with that order.
