Run 17: where release 1.1's power goes, and what gating can recover
=================================================================

Release 1.1 draws 137.57 mW on the workload at tt_025C_1v80 (run 15). The
chip carries four copies of the block, so release 1.2 aims at 115 mW or
less with the clocking of the RTL as the only change. We measured the 1.1
database before writing any RTL, and estimated each candidate from those
figures.

Measurements
------------

- Power by instance: ``signoff run signoff/scppm_decoder_1v1.toml --only
  power --out build/signoff/power-1v1`` on the 1.1 database (commit c3ab112,
  the build of run 16's inputs), 137.57 mW, 325 s. The breakdown below is
  ``python3 scripts/power_breakdown.py
  build/signoff/power-1v1/power/instances.tsv``.
- Chip-select and load duty of every SRAM port: ``make sram-probe`` on the
  patched 1.1 sources (``SRAM_PROBE_RTL_FILES`` set to build/eco/src), three
  bench runs, about 10 s each.

Of the 83.49 mW that sign-off gives as macro power, 50.00 mW is the
specification's IR-drop allowance of 5 mW for each SRAM, which the locked
limits add to every macro instance (``power.macro_mw``). It does not depend
on the design, so no change can recover it. The other 33.49 mW is the
macros' Liberty energy. That view charges 13.81 pJ on every rising and
every falling edge of a port's clock, whatever its chip select, so a 2 kB
port clocked in every cycle costs 2.158 mW and a 1 kB port 1.499 mW.

.. list-table:: Power by kind of cell, 1.1 database
   :header-rows: 1

   * - Kind
     - Cells
     - mW
   * - SRAM macros, Liberty
     - 10
     - 33.49
   * - SRAM macros, allowance of the limits
     - 10
     - 50.00
   * - Registers
     - 10,747
     - 26.50
   * - Logic
     - 45,492
     - 22.26
   * - Clock buffers and inverters
     - 1,896
     - 5.30
   * - Clock gates
     - 3
     - 0.02

Sign-off's own split puts 13.27 mW in the clock network (buffers, gates
and the clock nets' switching), 26.50 mW in registers and 14.32 mW in
combinational cells.

.. list-table:: Registers by unit, 1.1 database
   :header-rows: 1

   * - Unit (clock)
     - Registers
     - mW
   * - Inner decoder (clk_inner)
     - 3,991
     - 5.00
   * - Interleaver merge tables (clk_dec)
     - 1,544
     - 5.01
   * - Outer decoder (clk_outer)
     - 1,251
     - 3.27
   * - Interleaver inner readers and writer (clk_dec)
     - 726
     - 2.38
   * - Slot loader (clk_loader)
     - 730
     - 1.95
   * - Register file and its crossings (HCLK, some clk_dec)
     - 573
     - 1.79
   * - Rest of clk_dec (interleaver, iteration control, SRAM wrappers)
     - 1,932
     - 7.10

.. list-table:: SRAM ports in the workload run (151,705 cycles)
   :header-rows: 1

   * - Port
     - Chip select high
     - Read data loaded
     - Macro power, mW
   * - Slot banks 0 to 3, port 0
     - 13,254 to 13,311 (8.8%)
     - 11,598 to 11,640 (7.7%)
     - 2.18 each
   * - Extrinsic banks 0 to 4, port 0
     - 83,160 (54.8%)
     - 40,824 (26.9%)
     - 4.35 each, both ports
   * - Extrinsic banks 0 to 4, port 1
     - 40,824 (26.9%)
     - 40,824 (26.9%)
     -
   * - Metric memory, port 0 (writes)
     - 136,080 (89.7%)
     - none
     - 3.02, both ports
   * - Metric memory, port 1
     - 136,080 (89.7%)
     - 136,080 (89.7%)
     -

The ahb run (159,666 cycles) and the framing run (234,312) give lower
duties, since both leave the decoder idle for longer: slot ports 6.0% and
8.2%, extrinsic port 0 43.2% and 47.3%, port 1 21.1% and 23.2%, metric
ports 71.8% and 60.2%. The loader's gate is open in 78.1% of the workload,
its two symbol streams run in 31.4%, and each merge table has a register
that can change (an allocation, a load, a merge or a clear) in 57.2%.

Estimates
---------

Each estimate takes a group's power from the table above and scales it by
the share of cycles that gating would remove in the workload. A register's
power here is mostly its clock pin, so this is close for registers whose
data rarely change, and optimistic where they change often. The gates' own
power (4.5 to 13 uW each in 1.1) and changes in the clock tree are not in
the figures.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Basis
     - Estimate, mW
     - Built
   * - A. A gate on every used SRAM port, enabled by its chip select (16)
     - 33.49 mW of macro clock energy, by each port's duty
     - 20.94
     - Yes
   * - B. A gate on every read-data register of the wrappers, enabled by
       its read-pending flag (15)
     - 1.69 mW in 458 read-data registers, by each port's load duty
     - 1.22
     - Built, then left out: the clock tree could not balance its branches
       (run 18)
   * - C. A gate on each merge table, enabled by its allocate, load, merge
       and clear (5)
     - 5.01 mW in 1,544 registers, 57.2% duty
     - 2.15
     - Yes
   * - D. The loader's symbol streams on a gate of their own, enabled while
       a stream runs
     - 1.00 mW in 373 registers, running 31.4% of the workload against the
       loader gate's 78.1%
     - 0.60
     - No: the streams share the slot port's arbitration with the rest of
       the loader, and 0.6 mW does not pay for splitting its clock
   * - E. The interleaver's inner prior readers and extrinsic writer on a
       gate open in inner halves
     - 2.38 mW in 726 registers, inner halves 32% of the workload
     - 1.6
     - Held as the next attempt, if A to C miss 115 mW; built as the
       second attempt, on clk_inner (run 18)
   * - F. The register file's registers (HCLK)
     - at most 1.79 mW in 573 registers, accessed in a few hundred cycles
     - 1.0 or less
     - No: a gate inside the register file would change the crossings'
       clocking for 1 mW

A, B and C together give about 24.3 mW, which would take the workload from
137.57 mW to about 113.3 mW, 1.7 mW inside the goal of 115 mW. They add 36
gates to the three of release 1.1.

What was then built, and what it gave, is in run 18: A and C as estimated
for the macros (20.97 mW) and below the estimate for the tables (1.64
against 2.15 mW); B left out; E added as a second attempt.
