Solve step
~~~~~~~~~~

The solve step (``eider_pose_step``, instance ``u_step``) turns the 16 sums
of a pass into a pose update. It builds the 6 x 6 normal equations
``J^T J x = -J^T r`` from the sums, factors them by LDLT (square-root-free
Cholesky), solves for the small rotation ``w`` and the translation ``d``,
updates the pose and, when ``last`` is high, re-orthonormalizes the
rotation. It computes in a 41-bit floating-point format on one pipelined
multiply-add unit and one sequential reciprocal unit, both driven by a
fixed program of 157 operations. The program never branches, so the step
takes ``STEP_CYCLES`` = 208 cycles whatever the data.

Every rule in this section is exact, and the reference model
(``model/eider/pose_step.py``) follows it bit for bit. The model's
``PROGRAM_TEXT`` is the program in the notation used below.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``reset``
     - in
     - 1
     - ``clk_core`` and the synchronized core reset
   * - ``scan_en``
     - in
     - 1
     - Opens every clock gate of the step
   * - ``start``
     - in
     - 1
     - One-cycle pulse that starts a step, ignored while a step runs
   * - ``last``
     - in
     - 1
     - Re-orthonormalize the updated rotation
   * - ``sums``
     - in
     - 832
     - 16 signed 52-bit sums, sum ``k`` in bits ``52k+51:52k``
   * - ``pivot_shift``
     - in
     - 5
     - Pivot floor exponent
   * - ``r_in``
     - in
     - 162
     - Rotation ``R00`` in bits 17:0 up to ``R22`` in bits 161:144, row by
       row, signed Q2.16
   * - ``t_in``
     - in
     - 72
     - Translation ``tx`` in bits 23:0, ``ty``, ``tz``, signed, in
       sixteenths of a coordinate step
   * - ``done``
     - out
     - 1
     - One-cycle pulse exactly ``STEP_CYCLES`` cycles after ``start``
   * - ``r_out``, ``t_out``
     - out
     - 162, 72
     - Updated pose, in the formats of ``r_in`` and ``t_in``
   * - ``pivot_fail``
     - out
     - 1
     - A pivot of this step fell below its floor

When ``start`` is high in cycle ``c``, ``done`` is high in cycle
``c + 208``, and ``r_out``, ``t_out`` and ``pivot_fail`` change in that
cycle and then hold until the next ``done``. Keep ``sums``, ``r_in``,
``t_in``, ``pivot_shift`` and ``last`` stable from ``start`` to ``done``,
because the program reads them at several points of the step. A reset ends
a step in progress without ``done`` and clears ``pivot_fail``. ``r_out`` and
``t_out`` are undefined from a reset until the next ``done``, because their
clock gates open during the reset.

Number format
^^^^^^^^^^^^^

A float is a 41-bit word with the sign in bit 40, the exponent ``e`` in bits
39:31 and the fraction ``f`` in bits 30:0. A word with ``e`` = 0 is zero,
and every operation returns zero as the all-zero word. Otherwise the value
is ``(-1)^sign * (1 + f / 2^31) * 2^(e - 255)``. The format has no infinity
and no NaN, and ``e`` = 511 is an ordinary exponent.

Every operation forms its exact result and truncates it toward zero to 32
significant bits. A truncated result whose exponent would exceed 511 becomes
the largest magnitude (``e`` = 511, ``f`` all ones) with the sign of the
exact result. One whose exponent would fall below 1 becomes zero.

.. list-table:: Operations
   :header-rows: 1

   * - Operation
     - Result
   * - Convert sum ``s``
     - ``s``, truncated
   * - Convert rotation entry ``R``
     - ``R * 2^-16``, which is exact
   * - Negate ``x``
     - ``x`` with its sign inverted, or zero when ``x`` is zero
   * - ``a*b``
     - The product, truncated, or zero when ``a`` or ``b`` is zero
   * - ``c + p``
     - The sum, truncated. A zero operand returns the other one unchanged,
       and ``x + (-x)`` is zero.
   * - ``1/x``
     - The reciprocal, truncated, or the largest positive magnitude when
       ``x`` is zero
   * - ``a < b``
     - Comparison of the exact values

The multiply-add of the program, ``y = c + a*b``, rounds twice: the product
is truncated first and the sum then. A minus sign before ``c`` or before
``a*b`` negates that operand exactly before the sum.

Program
^^^^^^^

The program below is listed in its order of evaluation. ``s0`` to ``s15``
stand for the converted sums, ``r00`` to ``r22`` for the converted rotation
entries, and ``one`` for 1.0. A line ``y = x`` is a conversion, evaluated as
``x + 0*0``. Every other line with a single product has an implicit
``0 +`` in front. Index arithmetic on axes (``p + 1``, ``p + 2``) is modulo 3.

The unknowns are ordered with the translation first. Its block of
``J^T J`` is ``n I`` (``n`` = ``s9``, the number of pairs), so its three
pivots are all ``n`` and its part of ``L`` is ``[m]x``, where ``m = c / n``
is the mean rotated target and ``c`` = (``s6``, ``s7``, ``s8``). The
rotation block is then the Schur complement
``S = A - (|c|^2 I - c c^T) / n``, where ``A`` is the rotation block of
``J^T J``, with diagonal ``D``::

    n = s9
    c0 = s6
    c1 = s7
    c2 = s8
    inv_n = 1/n                       (pivot n, floor n)
    X0 = s0
    X1 = s1
    D0 = s2 + X1*one
    D1 = s2 + X0*one
    D2 = s1 + X0*one
    q0 = c0*c0
    q1 = c1*c1
    P00 = q1 + c2*c2
    P11 = q0 + c2*c2
    P22 = q0 + c1*c1
    P01 = c0*c1
    P02 = c0*c2
    P12 = c1*c2
    S00 = D0 - P00*inv_n
    S11 = D1 - P11*inv_n
    S22 = D2 - P22*inv_n
    S12 = -s5 + P12*inv_n
    S02 = -s4 + P02*inv_n
    S01 = -s3 + P01*inv_n

The three rotation axes are then put in order (next section), which defines
``V``, ``Dv`` and ``Yv`` below. The right-hand side of the rotation block,
``Y``, and the scaled translation right-hand side, ``zt``, are::

    m0 = c0*inv_n
    m1 = c1*inv_n
    m2 = c2*inv_n
    yt0 = -s13
    yt1 = -s14
    yt2 = -s15
    Yp = (-s(10+p) + m(p+2)*yt(p+1)) - m(p+1)*yt(p+2)     for p = 0, 1, 2
    ztp = ytp*inv_n                                         for p = 0, 1, 2

The rotation block is factored in the chosen order. The reciprocals of its
second and third pivots are formed from the leading minors ``M2`` and
``M3`` (``1/d4 = V00/M2`` and ``1/d5 = M2/M3``), so that the three
reciprocals do not wait for each other's multiply-adds::

    inv3 = 1/V00                      (pivot V00, floor Dv0)
    M2a = V10*V10
    M2 = -M2a + V00*V11
    ref4 = Dv1*V00
    iM2 = 1/M2                        (pivot M2, floor ref4)
    C0a = V21*V21
    C0 = -C0a + V11*V22
    C1a = V21*V20
    C1 = -C1a + V10*V22
    C2a = V11*V20
    C2 = -C2a + V10*V21
    M3a = V00*C0
    M3b = M3a - V10*C1
    M3 = M3b + V20*C2
    ref5 = Dv2*M2
    iM3 = 1/M3                        (pivot M3, floor ref5)
    L10 = V10*inv3
    L20 = V20*inv3
    E21 = V21 - L20*V10
    inv4 = V00*iM2
    L21 = E21*inv4
    inv5 = M2*iM3
    y4 = Yv1 - L10*Yv0
    y5a = Yv2 - L20*Yv0
    y5 = y5a - L21*y4
    z3 = Yv0*inv3
    z4 = y4*inv4
    Wv2 = y5*inv5
    Wv1 = z4 - L21*Wv2
    Wv0a = z3 - L20*Wv2
    Wv0 = Wv0a - L10*Wv1

``Wv0``, ``Wv1`` and ``Wv2`` are the rotation unknowns in the chosen order.
They are stored as the physical unknowns ``w``, and from here on the program
uses physical axes only. The translation in coordinate steps and the updated
rotation ``Q = R + [w]x R`` are::

    dtp = (ztp + m(p+1)*w(p+2)) - m(p+2)*w(p+1)            for p = 0, 1, 2
    Rpj = rpj                                               for all p, j
    Qpj = (rpj - w(p+2)*R(p+1)j) + w(p+1)*R(p+2)j           for all p, j

The re-orthonormalization computes ``R'' = 1.5 R' - 0.5 R' R'^T R'`` as
``H = Q + Q U`` with ``U = (I - Q^T Q) / 2``. ``half`` and ``nhalf`` are 0.5
and -0.5 when ``last`` is high and zero when it is low, so that ``U`` is
zero and ``H`` equals ``Q`` exactly when ``last`` is low::

    Gkj = ((Q0k*Q0j) + Q1k*Q1j) + Q2k*Q2j          for kj = 00, 01, 02, 11, 12, 22
    Ukk = half + nhalf*Gkk                          for k = 0, 1, 2
    Ukj = nhalf*Gkj                                 for kj = 01, 02, 12
    Hij = ((Qij + Qi0*U0j) + Qi1*U1j) + Qi2*U2j     for all i, j, with Ujk = Ukj

Axis order
^^^^^^^^^^

A factorization without pivoting in a fixed axis order amplifies the
rounding noise of the last pivot by the inverse of the leading minor. Three
collinear targets whose line lies near a coordinate plane then leave a last
pivot of about 10^-4 of its diagonal, which passes the floor. The step
therefore eliminates the axis with the smallest Schur diagonal last. Three
compare operations follow ``S01`` in the program::

    f0 = S00 < S11
    f1 = S00 < S22
    f2 = S11 < S22

The smallest axis is 0 when ``f0`` and ``f1`` hold, else 1 when ``f0`` fails
and ``f2`` holds, else 2 (so a tie goes to the later axis). The first axis
``a`` is the one after it, ``a = (smallest + 1) mod 3``, and the order is
the cyclic one starting at ``a``: virtual index ``i`` stands for axis
``(a + i) mod 3``. With that mapping:

* ``Vii`` is ``S`` on the diagonal of axis ``(a + i) mod 3``;
* ``Vij`` for ``i`` not equal to ``j`` is the off-diagonal ``S`` entry whose
  two axes are those of ``i`` and ``j``, which is the entry listed under the
  remaining axis in ``(S12, S02, S01)``;
* ``Dvi`` is ``D`` and ``Yvi`` is ``Y`` of axis ``(a + i) mod 3``;
* ``Wvi`` is stored as ``w`` of axis ``(a + i) mod 3``.

A cyclic order keeps the cross-product structure of the equations, so the
same program serves all three orders.

Pivot floor
^^^^^^^^^^^

Each reciprocal of the program checks its pivot against a reference. The
floor is the reference with its exponent lowered by ``pivot_shift``, or zero
when the reference is zero or that exponent would fall below 1. The check
passes when the pivot is greater than zero and not less than the floor.
``pivot_fail`` is set when any of the four checks of the step fails. The
step still runs its whole program, and its outputs are then defined by the
same rules but are not meant to be used.

The references follow the LDLT pivots ``d_k`` and the rule that each must be
at least ``JTJ[k][k] * 2^-pivot_shift``:

.. list-table::
   :header-rows: 1

   * - Reciprocal
     - Pivot
     - Reference
     - Condition in exact arithmetic
   * - ``inv_n``
     - ``n``
     - ``n``
     - the three translation pivots, all equal to ``n``, are positive
   * - ``inv3``
     - ``V00``
     - ``Dv0``
     - ``d3 >= D * 2^-pivot_shift`` for the first axis
   * - ``iM2``
     - ``M2``
     - ``Dv1 * V00``
     - ``d4 = M2 / V00 >= D * 2^-pivot_shift`` for the second axis
   * - ``iM3``
     - ``M3``
     - ``Dv2 * M2``
     - ``d5 = M3 / M2 >= D * 2^-pivot_shift`` for the third axis

A later condition is only meaningful when the earlier ones hold, which is
all that a sticky flag needs.

Outputs
^^^^^^^

The step rounds ``H`` and ``dt`` halfway cases away from zero:

* ``r_out`` entry ``ij`` is ``round(Hij * 2^16)``, clamped to
  ``[-2^17, 2^17 - 1]``;
* ``t_out`` entry ``p`` is ``t_in(p) + round(dtp * 16)``, clamped to
  ``[-2^23, 2^23 - 1]``.

Precision and use of ``last``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The exponent has 9 bits because the minors grow with the cube of the sums.
With sums up to their bound of ``2^50``, ``M3`` and ``ref5`` reach about
``2^150``, and 512 targets spread over half the coordinate range already
give ``2^133``. An 8-bit exponent saturated them and raised a false pivot
floor on such a frame.

The significand keeps 32 bits because the pivot floor must lie above the
rounding noise of a singular system. At the reset value of
``PIVOT_SHIFT`` (20) the floor is about 10^-6 of the diagonal. In the model,
with targets about 200,000 steps from the scanner and 60,000 steps apart,
the last pivot of three collinear targets stays below 4 x 10^-7 of its
diagonal, and every two-target and collinear system of 100 random ones is
flagged while no system of three random targets is. A 24-bit significand
flags only about half of the collinear systems.

The update ``Q = R + [w]x R`` is linear in ``w``, so ``Q`` is no longer a
rotation: it stretches by about ``|w|^2 / 2``. Solves without ``last`` can
only turn ``R``, not undo the stretch, and the translation then absorbs the
error. From a start 0.005 rad and 300 steps off the true pose, 16 solves
with ``last`` on the final one alone end within 2 to 5 steps and
10^-5 rad. From 0.02 rad they end 10 to 40 steps off, and from 0.05 rad
50 to 250 steps off. With ``last`` high on every solve, all of these starts
end within 2 steps and 10^-5 rad. The re-orthonormalization always runs, so asserting
``last`` costs no cycles.

Implementation
^^^^^^^^^^^^^^

The program is held in a ROM of 32-bit words (``eider_pstep_rom``), one
word for each cycle of the step, so the schedule is fixed when the ROM is
written. ``model/eider/pose_step_rom.py`` schedules the model's program and
assigns its registers, and ``make pose-step-rom`` rewrites the ROM from it.
Do not edit the ROM by hand. ``make pose-step-model`` checks that the ROM
in the tree matches the program.

An operation is read from the ROM into the instruction register, and its
operands ``a`` and ``b`` are read from the register file in the next cycle
(stage R). The multiply-add unit then runs six stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - M1
     - Radix-4 Booth rows of the significand product, reduced from 18 rows to
       4 by carry-save adders
   * - M2
     - Reduction to 2 rows and the 64-bit carry-propagate add
   * - M3
     - Truncation of the product, and the read of operand ``c`` (register,
       constant or converted input)
   * - A1
     - Magnitude compare, swap and alignment with one guard bit and a sticky
       bit
   * - A2
     - Add or subtract (the sticky bit acts as a borrow), leading-zero count
   * - A3
     - Normalization, truncation, and the write to the register file at the
       end of the stage

A result can therefore be read as ``a`` or ``b`` seven cycles after its
operation is read, and as ``c`` four cycles after. The input conversion runs
in stages M2 and M3 beside the multiplier, and the output conversion in two
more stages after A3, which shift the fixed-point values into two staging
chains in program order. ``done`` loads the chains into the output
registers.

The reciprocal unit takes its operand from stage R, spends one cycle on
set-up and the pivot check, forms two quotient bits in each of 16 cycles by
comparing the shifted remainder with one, two and three times the divisor,
and writes its result 18 cycles after the read. The compare operations use
the pivot check's comparator and set the three order flags one cycle after
the read.

The register file holds 21 words. Five groups of three words hold ``S``
(the diagonal and the off-diagonal entries), ``D``, ``Y`` and ``w``, and a
read of ``Vij``, ``Dvi``, ``Yvi`` or a write of ``Wvi`` adds the first axis
to the index within its group. Every word has its own clock gate, opened by
its write. The pipeline registers are gated by a step in progress, the
staging chains by their shifts and the output registers by ``done``. Every
gate is also opened by ``reset`` and by ``scan_en``.

Size and timing
^^^^^^^^^^^^^^^

``make pose-step-synth`` synthesizes the step alone with the SS LVT
libraries at 909 ps. It gives 11,300 cells, of which 2,362 are registers:
the register file (861), the output and staging registers (468), the
multiplier rows and product (320) and the other pipeline and reciprocal
registers. The clock is met with the time to spare traded for area. With
``STEP_PERIOD=600`` the build misses its clock by 5 ps, which shows how deep
the stages are. The longest are stage M1 (Booth rows and four carry-save
levels), which arrives at 575 ps by the layout estimate, stage A3 with its
write to the register file, at 583 ps before its buffers are built, and the
reciprocal step at about 570 ps.

The step exceeds the plan's 6,000 to 9,000 cells because of the 41-bit
format. A 24-bit significand would shrink the multiplier and the register
file, but the pivot floor would then miss about half of the collinear
cases.
