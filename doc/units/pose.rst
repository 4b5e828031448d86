Pose solver
-----------

The pose solver (``u_pose``, ``eider_pose_solver``) estimates the scanner
pose of every frame by 16 Gauss-Newton iterations on the matched targets.
Each iteration is a pass over the matched pairs, which builds the normal
equations in 16 accumulators, followed by a solve, which updates the pose.
The passes run in ``LANES`` lanes (``eider_pose_lane``, one in this
design, and from one to four in the RTL and the model), each of which takes
one matched pair every four cycles and shares its multipliers over those
four cycles. The accumulators
(``eider_pose_accum``) add the contributions of every lane. The solve step
(``eider_pose_step``, instance ``u_step``) is described at the end of this
section.

Pass 1 takes the matched pairs from the match stream while the indexer
forms them. Passes 2 to 16 read them back through the pair read port. The
pose of each pass is the output of the previous solve, and the first pass
uses the committed pose, which is the pose that the previous frame left. A
run that finishes holds its pose until the indexer commits it, and a cancel
drops it, so the result of solve 16 becomes the frame's pose only at the
commit.

.. list-table:: Ports of ``eider_pose_solver``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``reset``, ``scan_en``
     - in
     - 1
     - Core clock, synchronous core reset, scan shift enable
   * - ``pivot_shift``
     - in
     - 5
     - ``PIVOT_SHIFT``, registered at ``pass1_done``
   * - ``match_valid``, ``match_ready``
     - in, out
     - 1
     - Match stream handshake
   * - ``match_p``, ``match_q``
     - in
     - 60
     - Measured and map target of a matched pair
   * - ``pass1_done``
     - in
     - 1
     - Pulse after the run's last match has been taken
   * - ``frame_targets``, ``frame_matches``
     - in
     - 10
     - Targets ``N`` and matches of the run, registered at ``pass1_done``
   * - ``run_cancel``
     - in
     - 1
     - Pulse that cancels the run, over every other input
   * - ``commit``
     - in
     - 1
     - Pulse that commits the finished run
   * - ``solve_clock_start``, ``solve_clock_age``
     - in
     - 1, 16
     - Pulse that restarts the solve cycle counter, and the cycles that the
       beat waited since its stamp
   * - ``rd_en``, ``rd_addr``
     - out
     - 1, 9
     - List read request and entry index
   * - ``rd_grant``
     - in
     - 1
     - Always high with ``rd_en`` during passes 2 to 16, and not used
   * - ``rd_valid``, ``rd_data``
     - in
     - 1, 128
     - Pair read word, three cycles after the request
   * - ``pose_done``
     - out
     - 1
     - Pulse in the cycle after solve 16 of the run ends
   * - ``pose_valid``
     - out
     - 1
     - Pulse in the cycle after ``commit``, the first in which the frame's
       pose is seen on the outputs
   * - ``pose_r``, ``pose_t``
     - out
     - 162, 72
     - Frame pose, written at the commit and held until the next one
   * - ``pose_flags``
     - out
     - 2
     - Bit 0 too few matches, bit 1 pivot floor, held likewise
   * - ``solve_cycles``
     - out
     - 16
     - Solve cycle count of the committed run, held likewise
   * - ``pass_cycles``, ``step_cycles``
     - out
     - 16
     - Length of pass 2 and of one solve of the committed run, held
       likewise

Residuals and sums
~~~~~~~~~~~~~~~~~~

For a matched pair, ``p`` is the measured target and ``q`` the map target,
both 20-bit signed coordinates. With the pose of the pass, ``R`` (nine
18-bit Q2.16 entries) and ``t`` (three 24-bit entries in sixteenths of a
coordinate step), each lane computes for ``j`` = 0, 1, 2 (x, y, z)::

    a_j = clamp((R_j0*p_0 + R_j1*p_1 + R_j2*p_2) >> 16, -2^20, 2^20 - 1)
    r_j = clamp(a_j + (t_j >> 4) - q_j, -2^21, 2^21 - 1)

``a`` is the rotated target and ``r`` the residual, both in coordinate
steps. The clamp of ``a`` acts only when ``R`` is far from a rotation,
because a rotation keeps ``|a_j|`` below ``sqrt(3) * 2^19``. The clamp of
``r`` never acts, because ``a_j`` and ``(t_j >> 4) - q_j`` each fit in 21
bits, and the hardware has none.

The Jacobian of the residual with respect to a small rotation ``w`` and a
translation ``d`` is ``J = [-[a]x, I]``. Every entry of ``J^T J`` and
``J^T r`` is one of the following 16 sums over the matched pairs of the
pass, or its negation, or zero. The solve step assembles the 6 x 6 system
from them.

.. list-table:: Sums
   :header-rows: 1

   * - Sum
     - Term
     - Bound over 512 pairs
   * - 0, 1, 2
     - ``ax*ax``, ``ay*ay``, ``az*az``
     - ``2^49``
   * - 3, 4, 5
     - ``ax*ay``, ``ax*az``, ``ay*az``
     - ``2^49``
   * - 6, 7, 8
     - ``ax``, ``ay``, ``az``
     - ``2^29``
   * - 9
     - 1 (the number of pairs)
     - 512
   * - 10
     - ``ay*rz - az*ry``
     - ``2^50``
   * - 11
     - ``az*rx - ax*rz``
     - ``2^50``
   * - 12
     - ``ax*ry - ay*rx``
     - ``2^50``
   * - 13, 14, 15
     - ``rx``, ``ry``, ``rz``
     - ``2^30``

Each sum is defined as a 52-bit two's complement value that wraps. No sum
can reach its bound, so none wraps in practice, and the accumulators of sums
6 to 8, 9 and 13 to 15 are 30, 11 and 31 bits wide and sign-extended to 52 bits
on ``sums``. Sum ``k`` lies in bits ``52k+51`` to ``52k`` of the step's
``sums`` input. Every sum is exact, so the order in which the pairs are
added does not matter.

Run sequence
~~~~~~~~~~~~

Cycles in this section are counted from the cycle in which ``pass1_done`` is
high (cycle 0). Each step below starts when the previous one ends, and a
``run_cancel`` in any of them returns the solver to step 1 (see Cancel and
commit).

1. **Pass 1.** While idle, the solver takes a match in every cycle in which
   ``match_valid`` and ``match_ready`` are high. The indexer throttles its
   keys so that ``match_ready`` is always high when a match is offered (see
   the lanes below). Matches taken up to and including cycle 0 belong to
   the run.
   ``frame_targets``, ``frame_matches`` and ``pivot_shift`` are registered
   at the end of cycle 0.
2. **Solve 1** starts in cycle 10, after the last match has drained from
   the lanes.
3. **Passes 2 to 16.** Pass ``k`` starts in the cycle after solve ``k - 1``
   ends. The solver requests entry ``i`` (``rd_addr`` = ``i``) in cycle
   ``slot(i)`` of the pass for ``i`` from 0 to ``N - 1``, which alternates
   the banks at four lanes, and its pair read word arrives three cycles
   later. A word with bit 124 clear is skipped, but it keeps its issue slot.
   Otherwise ``p`` is taken from bits 59:0 and ``q`` from bits 123:64 of the
   word.
4. **Solve k** starts in the cycle after the last accumulation of pass
   ``k``. The step takes the pose of the pass on ``r_in`` and ``t_in`` and
   the sums on ``sums``, with ``last`` high for every solve, so that the
   rotation is re-orthonormalized after every update. The first-order update
   stretches the rotation by about half the squared angle, and without this
   a pose that starts 0.02 rad off ends tens of steps away. When its
   ``done`` pulses, ``r_out`` and ``t_out`` become the pose of the next pass,
   and the accumulators clear.
5. **Run end.** In the cycle after solve 16 ends, ``pose_done`` pulses.
   The solver holds the run's pose, flags and counts until the commit and
   is idle again.

With ``L`` lanes, the issue slots of a pass are::

    slot(i) = 4 * floor(i / L) + (i mod L)
    S       = slot(N - 1) + 1, or 0 when N = 0

so ``S`` = ``N`` at four lanes. ``STEP_CYCLES`` is the step's fixed count
from ``start`` to ``done``. The cycle counts are then as follows.

.. list-table:: Cycle counts
   :header-rows: 1

   * - Figure
     - Value
   * - Pass ``k`` (2 to 16), from its first cycle to its last accumulation
     - ``P = S + 12``
   * - ``pass_cycles``
     - ``P``
   * - ``step_cycles``
     - ``STEP_CYCLES``
   * - Solve 1 ``start``
     - cycle 10
   * - ``pose_done``
     - cycle ``16 * STEP_CYCLES + 15 * P + 26``
   * - ``pose_valid``
     - the cycle after ``commit``, which comes at least one cycle after
       ``pose_done``
   * - ``solve_cycles``
     - ``solve_clock_age`` plus the cycles from ``solve_clock_start`` to
       ``pose_done``, saturating at 65,535

The pass is two cycles longer than in release 1.0, because a pair read word
arrives three cycles after its request where a list word arrived after one.
Every count depends only on ``N``, ``LANES`` and ``STEP_CYCLES``, never on
the data, the matched bits or the flags. The figures for 512 targets stand
in the Budgets section.

``solve_cycles`` comes from a counter that is loaded with
``solve_clock_age`` + 1 at the end of the cycle in which
``solve_clock_start`` is high, counts every cycle up to the ``pose_done``
cycle, and then holds. With an age of zero it therefore shows the distance
in cycles between the two pulses, as in release 1.0. ``pass_cycles`` and
``step_cycles`` are measured on pass 2 and solve 1 by counters of the same
kind. The three figures and the flags are copied to the outputs at the
commit and hold until the next commit. All of them are cleared by the
reset.

Cancel and commit
~~~~~~~~~~~~~~~~~

A ``run_cancel`` wins over every other input. In the cycle after it the
solver is idle: the lanes, the pair reads that it still waits for and the
accumulators are cleared, its count of passes and solves starts again, and
the working pose takes the committed pose. A ``pose_done`` that the cancel
cycle would have given is not raised. Matches taken before the cancel are
lost with the lanes, and the next run's pass 1 sends every match again.

``commit`` copies the working pose into the frame pose, together with the
run's flags and figures, and ``pose_valid`` pulses in the next cycle. The
solve cycle counter stops at ``pose_done``, so the wait for the commit does
not count.

Frame pose and flags
~~~~~~~~~~~~~~~~~~~~

The frame pose register resets to the identity (``R`` diagonal 65,536, the
other entries and ``t`` zero) with the core reset, and every run starts
from the committed pose that the previous frame left. At the end of the run
the flags are formed as follows:

* bit 0 when ``frame_matches`` is less than 3;
* bit 1 when any of the 16 solves raised ``pivot_fail``.

When either flag is set, the frame pose keeps the value that the frame
started from, so a failed frame leaves no trace on the next one. The
solver still runs every pass and solve, with the same cycle counts, and a
frame with no match at all gives all-zero sums to each solve.

Lanes
~~~~~

In pass 1 the lanes take the matches in rotation, lane 0 first after the
reset, and a three-bit shift register records the cycles in which a match
was taken. ``match_ready`` is high while the solver is idle and fewer than
``L`` matches were taken in the last three cycles. The next lane in the
rotation took its last pair ``L`` matches ago, so it is then free. The
indexer throttles its keys by the same rule, so it offers a match only in a
cycle in which ``match_ready`` is high, and at four lanes ``match_ready``
is high throughout the idle state.

The solver keeps a phase counter that runs through 0 to 3. In passes 2 to
16, the phase restarts at 0 in the first cycle of the pass, so the entry
requested in cycle ``slot(i)`` goes to lane ``i mod L``. In every pass, a lane
receives at most one pair every four cycles, and no two lanes receive a
pair in the same cycle.

A lane loads its pair into its input register. Cycle ``c`` below is the
first cycle in which the pair stands in that register. Three rotation
multipliers form one row of ``R p`` a cycle, each multiplier taking one
column. The row adder then clamps ``a_j`` and forms ``b_j = (t_j >> 4) -
q_j``. Because ``r_j = a_j + b_j`` exactly, the cross terms equal
``ay*bz - az*by`` and so on, and the three pair multipliers use ``b`` in
place of ``r``, which keeps every pair operand at 21 bits. They form the 12
products of sums 0 to 5 and 10 to 12 over four cycles. The residual
``r_j`` itself is only added for sums 13 to 15.

Every multiplier starts from registers. Its operands are loaded one cycle
ahead, and it is split into two half products that are registered and
added in the next cycle, so that no stage exceeds about 550 ps at SS with
LVT cells.

.. list-table:: Lane schedule
   :header-rows: 1

   * - Cycle
     - Rotation multipliers
     - Row adder
     - Pair multipliers
     - Into the operand registers
   * - ``c``
     - row x
     -
     -
     -
   * - ``c + 1``
     - row y
     - ``ax``, ``bx``
     -
     -
   * - ``c + 2``
     - row z
     - ``ay``, ``by``
     -
     -
   * - ``c + 3``
     -
     - ``az``, ``bz``
     - ``ax*ax``, ``ay*ay``, ``ax*ay``
     -
   * - ``c + 4``
     -
     -
     - ``ax*az``, ``ax*by``, ``ay*bx``
     - 0, 1, 3
   * - ``c + 5``
     -
     -
     - ``ay*az``, ``az*bx``, ``ax*bz``
     - 4, 12, 6, 13
   * - ``c + 6``
     -
     -
     - ``az*az``, ``ay*bz``, ``az*by``
     - 5, 11, 7, 14
   * - ``c + 7``
     -
     -
     -
     - 2, 10, 8, 15, 9

Each ``a_j`` and ``b_j`` is held for four cycles in its own register, which
is as long as the schedule needs it, so the next pair can follow four cycles
later. The operands of cycle ``c + 3`` take ``ay``, and those of ``c + 4``
take ``az``, straight from the row adder. The two products of a cross term
leave their multipliers in the same cycle and are subtracted before the
operand register. The last accumulation of a pair is at the end of cycle
``c + 8``.

A lane tracks its pair by a valid bit for each cycle from ``c`` to
``c + 8``. A lane whose valid bit is clear contributes zero, which is how a
skipped entry keeps its slot.

A fifth lane would need 1.25 list entries a cycle, so both banks in some
cycles, and would give two contributions to some accumulators in one cycle.
It needs a pipelined pre-adder in front of the operand registers, which
this design does not contain.

Accumulators
~~~~~~~~~~~~

Each sum has an operand register and an accumulator, and its loop is a
single add from the operand register into the accumulator. In each cycle,
the operand register takes the contribution of the lane whose valid bit
for that sum's cycle is set, or zero when there is none. At most one lane is
selected in a cycle, because no two lanes take a pair in the same cycle,
so the selection is an AND-OR multiplexer and never an add. The accumulators
clear at the end of every ``done`` cycle and with the reset, and hold while
a solve runs, so ``sums`` stays stable from ``start`` to ``done``.

Clock gates and reset
~~~~~~~~~~~~~~~~~~~~~

The datapath of each lane sits behind its own clock gate, opened while the
lane loads a pair or holds a valid bit from ``c`` to ``c + 6``. The operand
registers and accumulators share one gate, opened while any lane holds a
valid bit from ``c + 4`` to ``c + 8`` and in the cycle that clears them.
This keeps an operand register from adding its last value twice, because it
has always been loaded with zero before its gate closes. The frame pose and
the pose of the pass share a third gate, opened when either is written,
and the published flags and figures a fourth, opened at the commit.
Every gate is also opened by the reset and by ``scan_en``. The valid bits,
the phase counter, the pass 1 lane rotation, the sequencer and the cycle
counters stay on the free clock and are reset. The lane datapath is not reset, and no value of it
reaches an output unless its valid bit is set.

Size and timing
~~~~~~~~~~~~~~~

Each lane holds six multipliers, three of 20 x 18 bits for the rotation and
three of 21 x 21 bits for the pairs, and 799 registers. Four lanes hold
24 multipliers of 850 to 1,000 cells each, which make up three quarters of
their area. The accumulators hold 1,171 registers (operand registers and
sums), and the sequencer and the two poses hold 579.

The unit synthesis (``make pose-synth``, SS LVT cells, 909 ps, the solve
step as a black box) gives 38,900 cells at four lanes. A run that keeps the
submodules apart puts about 7,500 in each lane, 5,700 in the accumulators
and 2,000 in the sequencer and pose registers. Together with the solve step,
the solver at four lanes exceeds the plan's 36,000 cells by about a quarter.
One lane saves about three lanes' worth, some 22,500 cells, and slightly
narrows the lane selection. That estimate comes from the four-lane run, and
the unit has not been synthesized again at one lane.

The synthesis spends any spare time on area, so every stage ends near zero
slack at 909 ps, and you need a shorter clock to see how deep the stages
are. With ``POSE_PERIOD=600`` the build misses by about 80 ps, on a pair
half product, so the longest stage takes about 680 ps including its
register overhead and the 27.3 ps margin. ``make pose-loop`` times the
netlist at 909 ps with ideal clocks and no wire load. It gives the
accumulate loop 83 ps of slack (a 52-bit sum, 776 ps from clock to data)
and the unit 52 ps, on the path from a pair half product through the
lane selection into an operand register.

.. include:: pose_step.rst
