=========================================
Fronthaul aggregation port: line coverage
=========================================

The release needs the two-board testbench to cover at least 90% of the RTL lines. We measure it with Verilator line
coverage on a build of the testbench of its own, run every case of the list ``all`` of ``scripts/run_tb.py`` on it and
merge the coverage files of all runs. Every uncovered block of lines is listed below with its cause.

Measurement
===========

``make tb-coverage`` builds the testbench with ``FAP_TB_COVERAGE=1``, which adds ``--coverage-line`` to the Verilator
command and gives each run its own ``coverage.dat``. It runs the cases eight at a time into ``build/coverage/runs`` and
then calls ``scripts/coverage_report.py``, which merges the files with ``verilator_coverage --write``, annotates the
sources and counts the lines. ``COVERAGE_PARALLEL`` sets the number of cases side by side. With eight side by side
the list took 64 minutes after a build of a few minutes (run record 31).

* Only the files below ``rtl/`` are counted, in the prototype form that the testbench builds. ``FAP_SILICON`` and
  ``SYNTHESIS`` are not defined, so the silicon forms of the clock gate, the clock divider and the memory wrapper carry
  no coverage point. ``tb/`` and ``sim/`` are not counted.
* A line counts when Verilator put a coverage point on it, and it is covered when any point on it was hit in any
  run. Packages and files that hold only continuous assignments and instances carry no point and add no line.
* A module with procedural code that no case elaborates would have no annotated copy. Each of its lines that ends a
  statement then counts as missed. No module is in that state today.
* A block is a run of missed lines with no covered line between them. Lines without a point do not break a block.

The report stops without a figure (exit status 2) when the coverage file of a run of the list is missing, empty,
holds no coverage point or is older than the coverage build. A case that fails its scoreboard still leaves its
coverage, which is counted, and the report names the case. The report fails (exit status 1) when the total is below
90% or when an uncovered block has no cause in ``doc/coverage_causes.csv``. ``make coverage-report-check`` runs it on
the three bad run folders of ``tests/cases/coverage_bad/`` (a run missing, an empty file, a file without a point) and
fails unless each is refused.

Report format
-------------

The report prints one row per RTL file and the total.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Content
   * - file
     - path below the repository root
   * - lines
     - lines that carry a coverage point
   * - covered
     - those of them hit in at least one run
   * - per cent
     - covered over lines, or ``-`` for a file without a point, followed by ``no coverage point`` or
       ``not elaborated`` where that applies

``build/coverage/report/uncovered.txt`` holds one line per uncovered block, with four fields separated by tabs: the
block as ``file:first-last``, the number of missed lines in it, the cause and the reason. A block without a listed
cause has ``no cause listed`` and its first source line instead. A row of the cause list that explains no block is
printed as a note, so that rows can be removed once a case covers their lines. The merged coverage file and the
annotated sources stay in the same folder and are not committed.

Results
=======

We measured release 3.3 (RTL of 0aab4f0) in ``make release`` from a clean clone of fa36e75, over every run of its
list ``all``: 81 runs, each acceptance pair counting as two and ``models`` and ``ref_model`` carrying no coverage. All
79 entries passed their scoreboards, eight side by side at nice 10 beside the other steps of the release, in 3 hours
37 minutes with the build (accept the longest). The report failed on one uncovered block without a cause, lines 982 to 984 of the
queue manager, where the head read machine of the head fetch port takes a new midhaul pick while its word 0 read
waits; it passed on the same runs once the table gave that block its cause (run record 56). The last column gives
release 3.0, measured the same way on the RTL of 63ef8ba (run record 49).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 24

   * - Folder
     - Lines
     - Covered
     - Per cent
     - Release 3.0
   * - client
     - 421
     - 420
     - 99.8
     - 420 of 421, 99.8
   * - common
     - 128
     - 128
     - 100.0
     - 124 of 124, 100.0
   * - host
     - 482
     - 476
     - 98.8
     - 476 of 482, 98.8
   * - rgmii
     - 401
     - 392
     - 97.8
     - 392 of 401, 97.8
   * - top
     - 30
     - 30
     - 100.0
     - 30 of 30, 100.0
   * - trace
     - 690
     - 674
     - 97.7
     - 674 of 690, 97.7
   * - trunk
     - 1,563
     - 1,518
     - 97.1
     - 1,518 of 1,563, 97.1
   * - uplink
     - 1,432
     - 1,407
     - 98.3
     - 1,355 of 1,377, 98.4
   * - total
     - 5,147
     - 5,045
     - 98.0
     - 4,989 of 5,088, 98.1

The uncovered lines by cause: 53 no case, 20 elaboration, 15 testbench limit, 10 unreachable and 4 tool (release
3.0: 50 no case, the rest the same). Release 1.0 gave 97.7% (4,399 of 4,503 lines, run record 31) and release 2.0 98.1% (4,905 of 5,002, run record 43). The
first measurement, on 150d7ce over 20 of the 33 runs of its list, gave 97.3% (run record 28).

Causes
======

Each row of ``doc/coverage_causes.csv`` gives a file, a line range, a cause and a reason, and it explains every
uncovered block that lies wholly inside its range. The line numbers belong to the RTL that was measured, so a change
to a listed file moves its rows and the report then names the blocks it can no longer explain.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cause
     - Meaning
   * - no case
     - The logic is reachable, but no measured case drives it there.
   * - not run
     - A case of the list reaches the block, but that case was not among the runs measured.
   * - unreachable
     - No input sequence reaches the line in this design, for the reason given.
   * - elaboration
     - The body of a constant function, evaluated once at elaboration. Verilator places points on it that no run
       hits.
   * - tool
     - The line runs, but Verilator counts no hit on it.
   * - testbench limit
     - The line needs an input that the testbench models cannot produce, or a run far longer than a case.

.. csv-table:: Uncovered blocks
   :file: coverage_causes.csv
   :header-rows: 1
   :widths: 26 8 12 54
