====
Runs
====

Each row is one flow run that decided something. WNS and TNS are setup slack at SS with 5% OCV
derates and 35 ps setup uncertainty, on placed parasitics estimated from wire RC. Overflow is the
total of a global route run on the placed database, as an estimate of congestion. Hold, DRC and
the routed figures come with the clock tree and routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Sources
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
   * - slice-a
     - mayapple_slice
     - RTL before the first slice commit
     - placement
     - -228.7
     - -282,314
     - not run
     - not read
     - not run
     - not read
     - not read
   * - slice-b
     - mayapple_slice
     - commit 7cdc28c, flow f27c3b5
     - placement
     - -8.5
     - -24.5
     - not run
     - 2,804
     - not run
     - 56,697
     - 8,129 (9,253 with macros)
   * - top-a
     - mayapple
     - commit 7cdc28c, flow f27c3b5, slice views from an earlier slice placement with the same ports
     - placement
     - +43.5
     - 0
     - not run
     - 1,330
     - not run
     - 62,663
     - 10,219 (87,293 with macros and slices)

Records: slice-trial-place.rst (slice-a and slice-b), top-trial-place.rst (top-a).
