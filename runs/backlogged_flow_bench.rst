Backlogged flow bench
=====================

Design review C7 finds that a flow with steady demand that reports every frame is granted only half of it. The
bench run ``+test=steady`` (see "Testbench", section "Backlogged flows") was added to show this on the frozen RTL
of commit a6583f5, with an ONU model per flow that receives a fixed demand each frame, reports its whole queue
each frame and uses each grant in the frame it is for. It checks from "Interface", section "Reports and backlog",
that a flow's grants stay within two frames of demand and one maximum grant of its demand from frame 4 on, and
that no grant takes a flow beyond what its ONU had queued.

Two runs were made, both on that RTL with the bench of this change:

- the sign-off length, 32 frames of 800 cycles, by ``build/long_steady/obj/bench +test=steady`` (the bench that
  the long run below built), 26,924 core cycles in 4.8 seconds;
- the long run beyond the count's saturation, ``LONG_BENCH_OUT=build/long_steady scripts/long_bench.sh
  +test=steady +frames=500``, 402,280 core cycles in 73 seconds, after which the script exited with status 1.

``signoff run signoff/port_scheduler.toml --only lock,design,bench`` with ``+test=steady`` in the run list gave
``OPEN bench 14 of 15 items passed``, the steady run failing under its row in ``tb/pending`` (3.5 seconds for the
run there). Its failing lines equal those below.

Both runs fail the rate check on every flow, and the no-quantum-twice check passes on every flow. The failing
lines of the sign-off length run are:

.. code-block:: text

   CHECK FAIL cycle 4400: steady: port 1 flow 210 frame 4: 50 quanta granted of 125 arrived, 75 behind, more than 66 (two frames of demand 25 and one maximum grant 16)
   CHECK FAIL cycle 4450: steady: port 2 flow 220 frame 4: 80 quanta granted of 200 arrived, 120 behind, more than 112 (two frames of demand 40 and one maximum grant 32)
   CHECK FAIL cycle 4650: steady: port 3 flow 231 frame 4: 32 quanta granted of 80 arrived, 48 behind, more than 40 (two frames of demand 16 and one maximum grant 8)
   CHECK FAIL cycle 5904: steady: port 0 flow 200 frame 6: 30 quanta granted of 70 arrived, 40 behind, more than 36 (two frames of demand 10 and one maximum grant 16)
   CHECK FAIL cycle 5954: steady: port 3 flow 230 frame 6: 21 quanta granted of 49 arrived, 28 behind, more than 22 (two frames of demand 7 and one maximum grant 8)
   CHECK FAIL cycle 12571: steady: port 0 flow 201 frame 14: 21 quanta granted of 45 arrived, 24 behind, more than 22 (two frames of demand 3 and one maximum grant 16)
   BENCH steady: 1475 checks, 6 failures, 144 grants (32 32 32 48), 26924 core cycles
   BENCH FAIL

Every flow is granted its whole report in alternate frames and nothing in the others, as C7 works out for a
demand of 10:

.. code-block:: text

   INFO steady port 0 flow 200 granted for frames 0 to 15: 0 10 0 10 0 10 0 10 0 10 0 10 0 10 0 10

The flow word read at the end shows the cause. The backlog is 0 and the outstanding count equals every quantum
granted since the start (160 for flow 200), because each grant is counted while the tag of the one before it
is still in the window, so the count is never cleared and each report is reduced by grants the ONU has already
used.

Granted against demand
----------------------

Rates are quanta a frame granted for frames 5 to the end. The lag is the largest shortfall of the grants against
the demand received, with the frame where it occurred.

.. list-table::
   :header-rows: 1

   * - Port, flow, class
     - Demand
     - 32 frames: rate
     - 32 frames: lag (allowed)
     - 500 frames: rate
     - 500 frames: lag, frame
     - 500 frames: count at the end
   * - 0, 200, 0
     - 10
     - 5.00
     - 160 (36)
     - 10.02
     - 2,073, 411
     - 30
   * - 0, 201, 1
     - 3
     - 1.50
     - 48 (22)
     - 1.50
     - 750, 498
     - 750
   * - 1, 210, 2
     - 25
     - 12.50
     - 400 (66)
     - 22.20
     - 2,134, 330
     - 1,442
   * - 2, 220, 3
     - 40
     - 20.00
     - 640 (112)
     - 38.76
     - 2,193, 105
     - 704
   * - 3, 230, 1
     - 7
     - 3.50
     - 112 (22)
     - 3.50
     - 1,750, 498
     - 1,750
   * - 3, 231, 3
     - 16
     - 8.00
     - 256 (40)
     - 16.03
     - 2,081, 257
     - 48

In the long run each count grows by half the demand a frame until it nears 2,047, which takes about 400 frames
at a demand of 10, as C7 states. From then on the count is cleared when a frame passes without a grant, a
report then takes the whole queue, and the flow drains it. Flows 200 and 231 then settle at three frames of
demand every third frame (counts of 30 and 48 at frame 500), their mean rate. Flows 210 and 220 swing between
a queue near the report's limit and a drained one, and flows 201 and 230 have not saturated by frame 500 (counts
of 750 and 1,750) and are still at half rate. The lag stays about 2,000 quanta, a queue of about 160 frames'
worth at a demand of 10, against the two frames and one grant that the check allows.

The rate check fails on the frozen RTL, and design review C7 stays open. The run stays in the sign-off run lists
of both levels, with a row in ``tb/pending`` for the bench and for the netlist simulation. A fix needs the frame
of the report or a second count, which changes the RTL and "Interface", section "Reports and backlog".
Sign-off's mutant check needs every run to pass with no mutant. With ``+test=steady`` in the list it stops
before drawing any mutant:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 190 s
           error run: with no mutant on, run test=steady of upstream_shaper_tb does not pass on the RTL as Yosys reads it

The mutant runs of this change therefore left ``+test=steady`` out of the run lists for their duration, and the
check stays open in ``tb/pending`` while C7 is open, so that it draws no mutants in CI until then. The coverage
check stops in the same way (``error run: run test=steady of upstream_shaper_tb does not pass``) and is listed
there too. With the run left out, both gave the figures of the runs before it was added ("Testbench", sections
"Backlogged flows" and "Surviving mutants").

Report rule of design review C7
-------------------------------

The RTL of commit da276f1 holds the new rule of "Interface", section "Reports and backlog": a report sets the
backlog only when the outstanding count is zero or stale, and the count holds the grants of one frame. The bench
of this change allows six frames of demand, the bound of "Interface", section "Lag and queue depth" ("Testbench",
section "Backlogged flows"). In the top's sign-off bench run (``signoff run signoff/upstream_shaper.toml --only
lock,design,bench,coverage``) the steady run passed in 4.6 seconds for 29,680 core cycles:

.. code-block:: text

   INFO steady port 0 flow 200 granted for frames 0 to 15: 0 10 0 0 30 0 0 30 0 0 30 0 0 30 0 0
   BENCH steady port 1 flow 210 class 2: demand 25 a frame, granted 24.04 a frame in frames 5 to 32, 762 of 800 in all, worst lag 125 at frame 20 (allowed 150)
   BENCH steady: 2184 checks, 0 failures, 217 grants (32 51 41 93), 29680 core cycles

Each flow is granted three frames of demand every third frame, as the rule states for a backlogged flow that
reports every frame. The rates below are for frames 5 to 32 and fall short of the demand only because the last
burst of the window is granted for frame 33 or later.

.. list-table::
   :header-rows: 1

   * - Port, flow, class
     - Demand
     - 32 frames: rate
     - 32 frames: worst lag, frame (allowed)
   * - 0, 200, 0
     - 10
     - 9.64
     - 30, 6 (60)
   * - 0, 201, 1
     - 3
     - 2.89
     - 9, 6 (18)
   * - 1, 210, 2
     - 25
     - 24.04
     - 125, 20 (150)
   * - 2, 220, 3
     - 40
     - 38.57
     - 160, 16 (240)
   * - 3, 230, 1
     - 7
     - 6.75
     - 21, 6 (42)
   * - 3, 231, 3
     - 16
     - 15.43
     - 48, 6 (96)

The worst lag is three frames of demand for the flows that are granted within the frame of their report, and
four and five frames for flows 220 and 210, whose rate limits of 8 and 16 cycles a quantum spread a burst over
two frames of 800 cycles, so that their next report waits a frame longer.

The long run ``LONG_BENCH_OUT=build/long_steady scripts/long_bench.sh +test=steady +frames=500`` passed, 405,036
core cycles in 77 seconds (``long_bench: exit status 0``). The pattern of the first frames holds to the end, and
no count grows, since each grant's count is replaced in the next frame with grants:

.. list-table::
   :header-rows: 1

   * - Port, flow, class
     - Demand
     - 500 frames: rate
     - 500 frames: worst lag, frame (allowed)
     - Count at the end
   * - 0, 200, 0
     - 10
     - 9.98
     - 30, 6 (60)
     - 30
   * - 0, 201, 1
     - 3
     - 2.99
     - 9, 6 (18)
     - 9
   * - 1, 210, 2
     - 25
     - 24.87
     - 125, 20 (150)
     - 13
   * - 2, 220, 3
     - 40
     - 39.76
     - 160, 16 (240)
     - 24
   * - 3, 230, 1
     - 7
     - 6.97
     - 28, 52 (42)
     - 21
   * - 3, 231, 3
     - 16
     - 15.97
     - 48, 6 (96)
     - 48

Against the frozen RTL (rates of half the demand at 32 frames, lags of about 2,000 quanta at 500) every flow is
now granted its demand at its mean rate, and the no-quantum-twice check passes on every flow in both runs. Design
review C7 is met by the bench on the RTL. The gate-level run stays in ``tb/pending`` until the netlists are built
from this RTL.
