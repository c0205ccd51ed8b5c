tofana-htf
==========

tofana-htf is the Hough-transform track finder of a track-trigger ASIC,
built in ASAP7 for a 1.475 GHz core clock. One block serves one detector
sector and finishes an event of up to 256 stubs every 640 core cycles. The
top level ``htf_top`` holds eight copies of the hardened tile ``htf_tile``,
which fill a curvature-by-angle array of 32 columns, and eleven SRAM macros
for the stub buffers, the hit stores and the track buffer.

.. toctree::
   :hidden:

   specification
   interface
   units
   floorplan
   clocking
   power
   power_report
   integration
   handoff_reports
   design_review

======================  ==========================================================
document                contents
======================  ==========================================================
:doc:`specification`    function, arithmetic, event flow, clocks and resets
:doc:`interface`        ports, words and registers of both levels
:doc:`units`            modules, files and internal interfaces
:doc:`floorplan`        tile and top outlines, regions, channels, macros and layers
:doc:`clocking`         clock trees, insertion and skew budgets, modes and resets
:doc:`power`            supply grid, bumps, IR-drop budget and power at the workload
:doc:`power_report`     generated power of both levels by unit and group
:doc:`integration`      hand-off views, pins, constraints, resets, supply and scan
:doc:`handoff_reports`  generated figures of the hand-off: cell update, tile clocks,
                        tile views against flat timing, constraint check
:doc:`design_review`    failing cases found in the plan and their fixes
======================  ==========================================================
