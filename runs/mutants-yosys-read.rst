=======================================
Mutant check, RTL as Yosys reads it
=======================================

The first mutant runs at both levels judged no mutant. With no mutant on, the bench's runs passed
on the RTL but failed on the RTL as Yosys reads it, which is what the mutant check simulates::

   OPEN  mutants      0 of 1 items passed, 400 s
         error run: with no mutant on, run test=workload of mayapple_tb does not pass on the RTL
         as Yosys reads it: ... watchdog: test workload still running after 100000 cycles

Replacing one unit at a time by its Yosys-read version found the tracker. Two writes in its table
update put a port into a 5-bit field at a position that depends on the stream
(``parked_port[5*stream +: 5] <= port``). Yosys turns such a write into a mask and a shifted data
term, and the Verilog that it writes selects that term from a negative start index. Verilator
takes the whole select as out of range, so the parked port of streams 1 to 3 stayed zero, releases
never fired and the lines never finished. Icarus simulates the same netlist correctly, so the
fault lies between Yosys's output and Verilator, not in the design.

The two writes now loop over the four constant field positions. Both readings then agree.

.. list-table::
   :header-rows: 1

   * - Check (slice level)
     - Before
     - After
   * - bench on the RTL, 11 runs
     - pass
     - pass
   * - bench on the Yosys-read RTL, no mutant
     - fails (lines never come back)
     - pass
   * - mutants, all modules
     - not judged
     - 28 of 30 caught, 1 equivalent (93.3%)
   * - mutants, control logic
     - not judged
     - 16 of 20 caught (80%)

The survivors at the slice are bits of the tracker's line and release picks and stuck-at faults on
its release turn and candidate valid. They need sharper bench cases and are listed, not removed.
