Plan of the rsd decoder
=======================

``rsd`` is the read-path product-code decoder of a linear tape controller. It
takes the read formatter's 32-bit stream, corrects every row with RS(160,148)
and every column with RS(32,24), and hands the corrected user data of each sub
data set (SDS) to the buffer manager with a status word. It is built in
sky130hd for a 75 MHz core clock, with eight sky130_sram_2kbyte_1rw1r_32x512_8
macros, and is implemented flat as one level named ``rsd``. What you see at its
ports and registers is in the interface specification. This document gives
the code, the algorithms, the buffer, the budgets, the units, the clocking and
the floorplan.

Code and data format
--------------------

Both codes are over GF(2^8) with p(x) = x^8+x^4+x^3+x^2+1 (0x11D) and
alpha = 0x02. The generator roots are alpha^1 to alpha^N, with N = 12 for the
rows and N = 8 for the columns. This is the convention of equation (2) in
Section II of the reference paper (a truncated inversionless
Berlekamp-Massey RS(255,239) decoder), and it reproduces that paper's
generator, equation (3), which is the model's known-answer test.

The first byte of a codeword is the coefficient of x^(n-1). Row byte position
``c`` is therefore column ``c`` and has locator X = alpha^(159-c). Column
symbol ``r`` is row ``r`` and has locator X = alpha^(31-r).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Row code
     - RS(160,148), t = 6, 12 syndromes
   * - Column code
     - RS(32,24), 8 syndromes, corrects 2e + f <= 8
   * - SDS
     - 32 rows x 160 columns, 5,120 bytes, 1,280 input words
   * - User data
     - rows 0 to 23, columns 0 to 147, 3,552 bytes, 888 output words

Decoding
--------

Syndromes are S_j = R(alpha^j) for j = 1 to N, computed by Horner's rule as
the bytes arrive (the syndrome cell of the reference paper, Section III.A).
S(x) is S_1 + S_2 x + ... + S_N x^(N-1).

The key equation is solved by the Berlekamp-Massey algorithm, started from
the erasure locator. With F erasures at locators X_i, the erasure locator is
Gamma(x) = product of (1 + X_i x). The rows have no erasures (F = 0, Gamma = 1).

::

    Lambda = Gamma; B = Gamma; L = F; gamma = 1
    for r = F+1 to N:
        delta = sum over i of Lambda_i * S_(r-i)        (terms with r-i >= 1)
        Lambda_next = gamma * Lambda + delta * x * B
        if delta != 0 and 2L <= r - 1 + F:
            B = Lambda; L = r + F - L; gamma = delta
        else:
            B = x * B
        Lambda = Lambda_next
    Omega = S(x) * Lambda(x) mod x^N

This is the inversionless form of the reference paper (Section III.B). Its
Lambda and Omega are scaled by one common nonzero factor, which cancels in
the error values, so any implementation that scales differently gives the
same L, roots and values. L is the final length register, never the degree
of Lambda: a word whose syndromes mislead the algorithm into a locator of
lower degree than L then has fewer roots than L and fails.

The Chien search evaluates Lambda at X^-1 for every position of the shortened
code, 160 for a row and 32 for a column. A position is a root where the value
is zero. The error value there is the Forney expression
e = Omega(X^-1) / (X * Lambda_odd(X^-1)), where Lambda_odd is the sum of the
odd-degree terms (the reference paper, Section III.C). The error value is
XORed into the byte.

Failure rules:

.. list-table::
   :header-rows: 1

   * - Word
     - Fails when
   * - Row
     - L > 6, or the number of roots among the 160 positions differs from L
   * - Column, mixed mode (F = 0 to 4)
     - 2L - F > 8, or the number of roots among the 32 positions differs from L
   * - Column, erasure-only mode (F = 5 to 8)
     - any of Omega_F to Omega_7 is nonzero (the Forney syndromes beyond the
       erasures), with Lambda = Gamma and no iteration
   * - SDS
     - F > 8, or any column fails

A row or column that fails is not changed. In erasure-only mode the error
values are computed at the F erasure positions. With F above 8 no column is
decoded. The erasure-only threshold (5) and the mixed-mode limit (8) are the
ones that the ECO revision changes, so the design keeps F, L and the mode
select as named signals at the column failure check (``failed_rows``,
``errata_length`` and ``erasure_mode``).

Buffer
------

Macro ``m`` holds row quad ``m`` (rows 4m to 4m+3) of every column. The word
address is 160 x region + column, and byte ``k`` of a word is row 4m+k. Three
regions rotate, and 480 of the 512 words are used. Input word ``w`` of group
``g`` goes to macro 2g + (w mod 2) at column w div 2.

Port 0 (read-write) takes fill writes and patch read-modify-writes. Port 1
(read-only) takes column reads and drain reads. The wrapper registers every
macro input next to its pins, and registers the read data at the rising edge
that follows the macro's falling-edge output, with no logic in between. A
request seen by the wrapper in cycle t is therefore in the macro at edge t+2,
and its read data is available in cycle t+3. The buffer holds each fill word
in a register for one cycle and writes it in the next, so a fill's claim on
port 0 reaches the arbiters and the patch grants from that register and not
from the input stage.

The buffer keeps these rules:

1. Every patch is a byte-masked write (wmask0) of old byte XOR error value,
   so a read-modify-write changes only its own bytes, and two patches to
   different bytes of one word cannot undo each other. No word is read for a
   patch while another patch to it is in flight. Only the rows of one quad
   patch the same word, their patches start at least 40 cycles apart, and a
   patch on a macro without fill writes is written 3 cycles after its read,
   so the buffer asserts this rule instead of enforcing it.
2. Row patches of a region are written before its column reads start.
3. A column is drained only after every patch to it has been written.
4. Fill writes have priority on port 0, then the write of the oldest patch
   in flight, then the read of a new one. Each macro has two slots for
   patches in flight. A patch's read data returns three cycles after its
   read, and the patch is written in that cycle with the data merged on the
   way, or from its slot once the port is free. Column reads have priority
   on port 1, and drain reads take the cycles that they leave.
5. Port 1 never reads a word that port 0 writes in the same cycle, because
   the macro's read data is then undefined. Rules 2 and 3 and the region
   rotation guarantee it, and the buffer asserts it.

Units
-----

Every unit works in SDS order, so no unit needs more than the region number
as a tag. The units talk over valid/ready pairs (a transfer when both are high
at a rising edge), over levels, and over one-cycle pulses between units on
the same clock. Each unit on a gated clock drives ``busy`` high while it has
work in progress, a valid waiting, a read in flight or a port register that is
not idle (the buffer drives the busy of the next cycle, see Clocks, resets
and modes). The top opens a gate when the unit is busy, when any valid or pulse
addressed to the unit is high, and while the core reset is asserted. A valid
or pulse from a unit on a gated clock to another unit is therefore always seen.
Control registers have synchronous, active-high resets (``reset``), and a
gated register keeps its reset inside its enable. Datapath registers that a
valid qualifies have no reset.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - rsd_input
     - clk
     - stream port, framing, SDS start and truncation, fill words
   * - rsd_region
     - clk
     - region rotation, SDS table, stage hand-over, status
   * - rsd_row_syndrome
     - row gate
     - eight banks of twelve syndrome cells, group hand-off
   * - rsd_row_solver
     - row gate
     - Berlekamp-Massey and Omega for one row in at most 40 cycles
   * - rsd_row_chien
     - row gate
     - Chien and Forney, four positions a cycle, failure, patches
   * - rsd_column_control
     - column gate
     - failed-row count, mode, erasure locator, column issue, watermark
   * - rsd_column_lane (COLUMN_LANES copies)
     - column gate
     - syndromes, Chien and Forney over 32 rows, word patches
   * - rsd_column_solver
     - column gate
     - Berlekamp-Massey from the erasure locator and Omega, one column every
       8 cycles
   * - rsd_buffer, rsd_sram
     - buffer gate
     - port arbiters, read-modify-write engines, eight macro wrappers
   * - rsd_drain
     - drain gate
     - drain reads behind the watermark, output skid buffer, status ports
   * - rsd_reread
     - clk
     - four reread entries and the handshake
   * - rsd_regs
     - clk
     - register file, counters, core side of the APB crossing
   * - rsd_apb
     - pclk
     - APB3 slave, APB side of the crossing
   * - rsd_clock_gate, rsd_sync, rsd_reset_sync
     - any
     - wrappers of sdlclkp, the two-flop synchronizer and the reset
       synchronizer with its stretch

Size
~~~~

The specification estimates about 36,000 cells as placed, at the planned
eight column lanes. The block has five lanes, the smallest count accepted,
and still places about 57,500 cells, so the planned size is set from the
units' own counts below rather than from that estimate. The table gives the
cells of each unit after synthesis and as placed in run r10 (taps, fill and
decap excluded; a lane's row gives one of five).

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized
     - Placed
     - Flops
   * - rsd_buffer with eight rsd_sram
     - 6,226
     - 10,548
     - 1,448
   * - rsd_column_solver
     - 8,013
     - 8,617
     - 563
   * - rsd_column_lane (one of five)
     - 3,248 to 3,349
     - 3,723 to 3,859
     - 619
   * - rsd_row_solver
     - 4,184
     - 4,538
     - 408
   * - rsd_row_chien
     - 3,735
     - 4,140
     - 642
   * - rsd_row_syndrome
     - 3,103
     - 3,334
     - 1,551
   * - rsd_column_control
     - 1,718
     - 1,804
     - 327
   * - rsd_regs
     - 1,685
     - 1,772
     - 319
   * - rsd_region, rsd_drain, rsd_input, rsd_reread, rsd_apb, resets, gates
     - 2,084
     - 2,263
     - 678
   * - cells at the top level
     - 33
     - 1,618
     - 0
   * - total
     - 47,248
     - 57,524
     - 9,031

The buffer, with two patch slots on each macro, synthesizes to 7,594 cells
(run r28), 49,796 for the whole block.

Three things set the size. The column path needs a solver that finishes a
mixed column in 8 cycles, so its Berlekamp-Massey and Omega steps have
parallel GF(2^8) multipliers, and each lane holds the syndromes, Chien and
Forney logic of a whole column. The row syndromes keep two sets of eight banks
of twelve 8-bit syndromes (1,536 flops). The buffer's eight macros sit across
the die from the row and column logic, so placement adds about 4,300
cells to the buffer, nearly all of them buffers on its buses, and 1,600
buffers at the top level, for slew and wire length. The specification's ceiling (72,000 cells) leaves
room for the ECO.

Input and regions
~~~~~~~~~~~~~~~~~

rsd_input registers the stream port. ``in_ready`` is a register, low in reset
and while a word is held. A first word is forwarded only while
``region_available`` and ``entry_available`` are both high. Otherwise it is
held in the input register, and ``in_ready`` stays low until both are high.
The input never raises ``sds_start`` in two consecutive cycles, because both
availability levels are registers that count a start one cycle later.
Forwarded words appear as ``word_valid`` with their index (0 to 1279), region,
macro and address, and go to the fill port and the row syndromes in the same
cycle. ``sds_filled`` pulses with word 1279. A first word that arrives while
an SDS is being filled is held: in the next cycle it raises ``sds_truncate``
for the old region, with ``in_ready`` low, and from the cycle after it raises
``sds_start`` for the new SDS in a new region as soon as both levels are
high. The truncated SDS keeps its
region and passes through every stage as a dropped SDS: it has no row work
after the truncation, no column decoding, no output, no status and no reread.

rsd_region allocates regions in rotation and keeps, for each, the SDS number,
a dropped flag, the failed-row mask, the corrected-row count and the decoding
outcome. It hands each SDS in order to the column decoder (``decode_valid``
once its rows are done) and to the drain (``drain_valid`` once its rows are
done), and frees the region when the drain reports it done. It resolves each SDS
that was not dropped, in order, when the column decoder reports it done.

rsd_reread has four entries. A start takes the lowest free entry with the
SDS number and ``REREAD_ENABLE``. The entry is freed at the truncation of a
dropped SDS, at the resolution of an SDS that needs no reread, or when the
reread is acknowledged. Entries that need a reread wait in resolution order,
which is SDS order, and the oldest one raises the request.
``status_*`` show the SDS at the drain pointer, and ``sds_output_done`` pulses
for one cycle, with ``status_*`` still showing that SDS, when the drain
reports it done and it was not dropped.

Row path
~~~~~~~~

rsd_row_syndrome updates the four banks of the current row quad with each
word. A bank starts afresh at column 0 of its group. After word 319 of a group
the eight banks are copied into the hand-off register with the region, the
group number and ``syndrome_last`` (group 3). On ``sds_truncate`` the partly
filled banks are discarded and a hand-off with ``syndrome_empty`` and
``syndrome_last`` set follows any hand-off still waiting. The hand-off
register is free again long before the next group ends, because the solver
takes the eight rows within 320 cycles.

rsd_row_solver solves the eight rows of a hand-off in turn, at most 40 cycles
each including load and unload, and deasserts ``syndrome_ready`` until it
has taken the last row's syndromes. It sends each row's key (Lambda, Omega_0
to Omega_5, L, row number 8g+k, region, ``key_last`` on row 7 of the last
group). An empty hand-off becomes a key with ``key_empty`` and ``key_last``.
Omega_6 to Omega_11 are always zero when L is at most 6, so only six are
kept.

rsd_row_chien scans the 160 positions at four a cycle, counts roots, and
keeps up to six (column, value) pairs. The row fails when L > 6 or the root
count differs from L. A row that passes is patched through the row patch port
(macro row div 4, address 160 x region + column, one mask bit and the value in
its byte lane), one patch at a time, while the next row is scanned. After the
key with ``key_last`` it waits for its own patches and for
``patch_pending`` to fall, then offers ``rows_done`` with the 32-bit failed-row
mask and the count of corrected rows of that SDS.

Column path
~~~~~~~~~~~

rsd_column_control takes the next SDS from the region manager, counts F,
chooses the mode, and builds the erasure locator Gamma, one failed row a
cycle, into the bank of that SDS (two banks, alternating by SDS, so that the
next SDS can be prepared while the lanes finish the last). With F above 8, or
for a dropped SDS, it issues no column and reports the SDS done at once. It
then issues columns 0 to 147 in order, one every 8 cycles, each to lane
column mod COLUMN_LANES once that lane is idle. A column is read from macros
0 to 7 in eight consecutive cycles, and each word is passed to the lane with
its index when it returns. It takes the lanes' results in column order,
advances ``head_watermark`` (columns finished and written, of the SDS at the
head), and reports the SDS done with its outcome after column 147.

rsd_column_lane computes the eight column syndromes from the eight words,
hands them to the solver, and is idle again. Its second stage takes the key,
scans the 32 rows, counts roots, and computes each error value. The column
fails when the key says so, or in mixed mode when the root count differs from
L. A column that passes offers one word patch to each macro whose bytes
change, all at once, waits until all are taken and ``patch_pending`` has
fallen, and then reports done. The lane accepts a new column every
8 x COLUMN_LANES cycles for every COLUMN_LANES from 5 to 10, so its second
stage scans more than one row a cycle where the lane count needs it.

rsd_column_solver serves the lanes in column order, one every 8 cycles. In
mixed mode it runs the Berlekamp-Massey iterations from Gamma, one a cycle, and
then forms Omega_0 to Omega_7. In erasure-only mode Lambda is Gamma. Its key
carries ``key_fail``: 2L - F > 8 in mixed mode, or any of Omega_F to Omega_7
nonzero in erasure-only mode. The names ``failed_rows``, ``errata_length``
and ``erasure_mode`` are kept at that check.

Buffer, drain and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

rsd_buffer applies the port rules above. A row or column patch is taken
(``ready``) when its macro's port 0 issues its read, and
``row_patch_pending`` or the lane's ``column_patch_pending`` is high from then
until the masked write has been issued to the macro. Column reads return in
issue order with a fixed latency of three cycles, and so do drain reads.
``drain_read_ready`` is low only when a column read uses the same macro in
that cycle.

rsd_drain takes the next SDS once its rows are done, and reads words in output
order. It reads a column only when its region is decoded, or when it is the
head region and the column is below ``head_watermark``. A skid buffer of at
least four words keeps the output at one word a cycle behind the three-cycle
read latency. ``sts_*`` are loaded with the last word. A dropped SDS is
reported done without output.

rsd_regs executes an APB request once for each rise of the synchronized
request that it has seen from low since its reset ended, answers with held
data and error and raises ``acknowledge``, and drops it when the request
falls. rsd_apb keeps the address, data and direction of an access in
registers without reset, raises the request, and completes the access when
the synchronized acknowledge rises, or with an error when the synchronized
core reset is seen. After its own stretched reset, and after an access that
ended on a core reset, it raises no request until it has seen the acknowledge
low.

Cycle budget
------------

At the full input rate an SDS takes T = 1,280 cycles. The two solvers have
fixed slots that pipelining cannot relieve: the row solver gets 40 cycles a
row, because eight rows of a group must be solved in the 320 cycles of the
next group, and the column solver gets 8 cycles a column, because 148 columns
must be issued within T.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Bound
   * - Fill
     - 1,280
     - T
   * - Row solving of one group
     - 8 x 40 = 320
     - 320, one group time
   * - Row tail after the last input word (solver, Chien, patches)
     - about 400
     -
   * - Erasure locator
     - 32
     -
   * - Column issue
     - 148 x 8 = 1,184
     - T
   * - Column pipeline (read, syndromes, solver, Chien, patches)
     - about 70
     -
   * - First corrected byte after the last input word
     - about 510
     - 2,000
   * - Region lifetime, fill to last drain read
     - about 2,980
     - 3T = 3,840

A lane receives a column every 8 x COLUMN_LANES cycles. Its first stage takes
8 cycles of words and hands the syndromes on within the solver's next 8-cycle
slot. Its second stage scans 32 rows and offers its patches, which takes
32 / R + 10 cycles when it scans R rows a cycle.

.. list-table::
   :header-rows: 1

   * - COLUMN_LANES
     - Column period per lane
     - Rows a cycle (R)
     - Second stage
   * - 5
     - 40
     - 2
     - 26
   * - 8
     - 64
     - 1
     - 42
   * - 10
     - 80
     - 1
     - 42

Port 0 of each macro carries fill writes and both kinds of patch. A patch
uses the port for two cycles, its read and its write. With two slots a macro
finishes at least two patches in every five cycles under continuous demand
(two reads, one cycle for the first read's data to return, two writes).

.. list-table::
   :header-rows: 1

   * - Load on one macro
     - Port 0 cycles
     - When
   * - Fill writes
     - one in every two cycles
     - the 320 cycles in which the input fills the macro's group
   * - Row patches
     - at most 48 in 160 (six in each of four rows)
     - while the input fills the next two groups
   * - Column patches
     - at most 2 in 8 (one word for each column)
     - while the input fills the next SDS

Row patches of group g reach macros 2g and 2g+1 while the input fills groups
g+1 and g+2, so fill writes and row patches never meet on one macro. The
worst 40-cycle row slot then holds six row patches and five column patches,
which take at most 27.5 cycles. On a macro that is being filled, a patch
needs two of the free cycles between fill writes, and the column patches use
half of what that leaves. The row Chien unit sends a row's patches within its
40-cycle slot, so the row solver is never held and the row syndrome hand-off
is always free when the next group ends.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func
     - shift
     - Uncertainty setup / hold
   * - clk
     - port clk
     - 13.333 ns
     - 40 ns
     - 0.40 / 0.05 ns
   * - pclk
     - port pclk
     - 20 ns
     - 40 ns
     - 0.60 / 0.05 ns

The clocks are asynchronous in func. In shift, ``scan_en`` and ``test_mode``
are 1 by case analysis, each clock shifts its own chains, and every clock gate
is open through its test enable. Every control flop has a synchronous
reset. Datapath registers that a valid qualifies before any use have none,
which saves a gate on each of about 4,000 flops. ``rst_n``
and ``presetn`` are each synchronized in their own domain, stretched (16 clk
and 8 pclk cycles), and then used synchronously. In test mode the
synchronizers are bypassed so that scan controls the reset.

The APB crossing is a four-phase request and acknowledge, each synchronized by
two flops, with address, data and direction held by the bridge and the
response held by the core while the handshake is high. The core's reset
reaches the bridge through a third synchronizer. The interface gives the
behaviour of each reset alone.

The core clock has four unit gates near its root, ahead of the macro channels:
row path, column path, buffer ports and wrappers, and drain. The input stage,
region manager, register file and reread unit stay on the ungated clock. The
buffer gate's busy term is a flop on the ungated clock beside the gate, loaded
with the busy that the buffer predicts for the next cycle, so no path runs
from the buffer clock's leaves to the gate. The
targets are an insertion delay of at most 3.5 ns and a skew of at most 0.7 ns
at the slow corner over every sink, macro clock pins included, and idle
standard-cell power of at most 15% of full load.

Clock tree
~~~~~~~~~~

The core clock has a tree of fixed depth that the flow builds just before its
clock tree stage (``flow/clock_trunk.tcl``), and the stage's own tree builder
is given pclk alone. Every sink of clk, register or macro clock pin, is
reached through six cells, and through one or two delay cells more where its
subtree is slowed (see below). Each of the five clocks (ungated, row, column,
buffer and drain) has a tree of its own, because each one spans most of the
die. The column clock, for example, has sinks from x = 12 um to x = 2,950 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Placed
     - Drives, estimated load
   * - Root
     - clkbuf_16
     - at the clk pin
     - the four gates and the match buffer
   * - Gate
     - sdlclkp_4 (clkbuf_2 match buffer on the ungated clock)
     - beside the root, 20 um into the core
     - up to six trunk buffers, at most 50 fF
   * - Trunk
     - clkbuf_16
     - in a stack above its gate
     - one to three branch buffers, at most 300 fF
   * - Branch
     - clkbuf_16
     - where the route from the trunks enters its taps' bounding box
     - taps, at most 300 fF
   * - Tap
     - clkbuf_16
     - on the same route, pulled back towards the trunks until its net
       reaches its limit or a trunk net's reach (about 1,360 um) from them
     - leaf buffers, at most 250 fF
   * - Leaf
     - clkbuf_16
     - at the mean of its sinks
     - up to 24 sinks, at most 100 fF

The match buffer stands in for a gate on the ungated clock: with 60 fF at the
slow corner a sdlclkp_4 takes 0.50 ns from CLK to GCLK and a clkbuf_2 takes
0.51 ns. A clock's sinks are split at the median of the longer side of their
bounding box until each group fits the leaf's limits, so that each sink hangs
on a leaf among its neighbours. Leaves are grouped under taps, and taps under
branches, in the same way, and a tap stays within 2,500 um of route from the
trunks. A gate drives at most six trunks, so a clock with
more branches shares trunks: the buffer clock has 11 branches on 6 trunks and
the column clock 16 on 6, four of its trunks with three branches each.

Each limit is checked on an estimate of the net's capacitance: the pins'
bounding box plus, for the load whose route from the driver detours most,
the length of the shortest path round the macro outlines less the Manhattan
distance, at 0.215 fF/um (the platform's clock wire), plus 7.45 fF for each
clkbuf_16 input and 1.7 fF for each sink. Leaves keep the bounding box. Every
buffer point is moved out of the macros with a 22 um keepout and out of the
write S channel before its net is estimated. No wider non-default rule is
used, and the router takes the tree on met3 and met4 like any other clock
net.

After legalization the flow slows the early subtrees. With one timing update
on placement parasitics per level (trunks, branches and taps twice over, then
the leaves twice), each buffer gets the longest chain of cells ahead of its
input that keeps its latest leaf 0.06 ns ahead of the tree's latest. The cells
are clkdlybuf4s50_1, s25_1, s25_2, s15_1, s15_2, s18_2, clkbuf_4 and clkbuf_2,
at their delays after a 0.48 ns edge (section Skew) times the SDC's late
derate. A cell ahead of the buffer slows the subtree without raising its slew,
as a weaker buffer would.

The tree was derived from stage delays measured in OpenSTA on a chain of equal
stages, each output carrying a lumped load, with the ss_100C_1v60 Liberty
(delay / output slew in ns):

.. list-table::
   :header-rows: 1

   * - Load
     - clkbuf_16
     - clkbuf_8
     - clkbuf_4
     - clkbuf_2
   * - 50 fF
     - 0.29 / 0.12
     - 0.35 / 0.17
     - 0.48 / 0.26
     - 0.61 / 0.45
   * - 100 fF
     - 0.38 / 0.19
     - 0.50 / 0.29
     - 0.73 / 0.48
     - 1.02 / 0.85
   * - 200 fF
     - 0.55 / 0.33
     - 0.78 / 0.54
     - 1.21 / 0.93
     -
   * - 300 fF
     - 0.71 / 0.48
     - 1.05 / 0.79
     - 1.66 / 1.37
     -
   * - 400 fF
     - 0.88 / 0.62
     - 1.30 / 1.04
     -
     -

At the typical corner a clkbuf_16 with 100 fF gives a 0.126 ns slew, which
sets the leaf's 100 fF against the 150 ps limit on clock pins. The limits and
budgets are derived in section Derivation of the tree.

Insertion is the latest arrival of a sink at the slow corner, and skew the
latest less the earliest, both on the late arrivals with the SDC's derate of
1.05, as ``make clock-tree`` measures them. The script also prints the
latest late arrival against the earliest early one (derate 0.95), without
credit for the common path, which bounds the spread that on-chip variation
adds (``clk_late_to_early_ns``). It is not judged against the 0.7 ns.

Measurements on run r15's tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The limits of the next section rest on measurements of run r15's tree. It
had the same six levels, with limits of 330 fF on a branch (up to 10 taps)
and 280 fF on a tap, no limit on the trunk and no share of trunks, checked
on the pins' bounding box alone, branches 0.6 of the way from the gates to
the mean of their taps, and early subtrees slowed by a smaller buffer within
a 0.6 ns slew bound. Every net of clk's tree was measured in OpenSTA on run
r15's final database with sign-off's slow extraction and the SDC that
``make clock-tree`` reads, so the delays include the late derate of 1.05. The
estimate is the tree's own (pins' bounding box at 0.215 fF/um plus the
Liberty pin loads), and a stage runs from the driver's input to its latest
load's input. The trunk and branch figures include the sizes that the
balancing and the post-route stage chose (clkbuf_2 to clkbuf_16).

.. list-table::
   :header-rows: 1

   * - Level
     - Nets
     - Routed load, min / median / max
     - Routed / estimated, median (max)
     - Worst slew
     - Stage delay
   * - Root
     - 1
     - 29 fF
     - 0.77
     - 0.079 ns
     - 0.245 ns
   * - Gate and match buffer
     - 5
     - 25 / 47 / 89 fF
     - 0.89 (0.99)
     - 0.419 ns
     - 0.396 to 0.621 ns
   * - Trunk
     - 30
     - 55 / 261 / 420 fF
     - 0.93 (1.94)
     - 0.687 ns
     - 0.580 to 0.888 ns
   * - Branch
     - 30
     - 109 / 250 / 401 fF
     - 0.85 (1.42)
     - 0.710 ns
     - 0.576 to 0.939 ns
   * - Post-route buffer on a branch
     - 3
     - 187 / 242 / 274 fF
     - 0.97 (1.13)
     - 0.440 ns
     - 0.617 to 0.689 ns
   * - Tap
     - 111
     - 8 / 159 / 289 fF
     - 0.90 (1.41)
     - 0.658 ns
     - 0.308 to 0.843 ns
   * - Leaf
     - 737
     - 3 / 56 / 112 fF
     - 0.87 (1.22)
     - 0.215 ns
     - 0.226 to 0.530 ns
   * - Port register delay
     - 24
     - 2 / 47 / 81 fF
     - 0.88 (0.93)
     - 0.150 ns
     - 0.248 to 0.495 ns

The estimate is high on most nets, because sign-off finds 0.196 fF/um on the
tree nets over 200 um (0.176 to 0.214 fF/um between the 10th and 90th
percentiles), and 0.28 ohm/um on the trunk nets, vias included. The estimate
is low wherever a straight connection would cross a macro. Such nets run
longer than the estimate's wire (six trunks, four branches and three taps by
more than 10%, up to 113%), and every ratio above 1.1 belongs to one of them.
On the two-pin nets
(trunks and single-load branches) the shortest path round the macro outlines,
found on a 5 um grid, predicts the routed length to within 1.01 at the median
and 1.14 at worst.

Global routing's parasitics follow sign-off closely on the tree. With
``estimate_parasitics -global_routing`` and the flow's layer values on run
r15's global-route database, the 168 trunk, branch and tap nets that kept
their loads correlate at r = 0.98 in capacitance, and sign-off finds 0.94 of
global route's value at the median (0.56 to 1.11). On the 164 of them whose
driver kept its size, sign-off's slew is 0.95 of global route's at the median
and at most 1.12 of it. A check of the limits after global routing is
therefore good to about 12%.

The 9,026 sinks arrive between 2.765 and 3.992 ns. The macro clock pins
arrive at 3.186 to 3.913 ns, an estimate, since it rests on the SRAM's
typical-only model.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Earliest
     - Latest
     - Mean
   * - ungated
     - 698
     - 2.765 ns
     - 3.400 ns
     - 3.216 ns
   * - row
     - 2,601
     - 3.139 ns
     - 3.897 ns
     - 3.544 ns
   * - column
     - 3,985
     - 3.114 ns
     - 3.897 ns
     - 3.494 ns
   * - buffer
     - 1,505
     - 3.027 ns
     - 3.992 ns
     - 3.460 ns
   * - drain
     - 237
     - 2.805 ns
     - 3.315 ns
     - 3.188 ns

The latest sink (a read register of ``u_buffer/g_macro[6]`` at x = 618 um,
y = 1,748 um) and the earliest (a register of ``u_input`` at x = 1,914 um,
y = 1,720 um) split the skew of 1.226 ns as follows (stage delays along each
path):

.. list-table::
   :header-rows: 1

   * - Stage
     - Latest sink
     - Earliest sink
     - Difference
   * - Port and root
     - 0.288 ns
     - 0.288 ns
     - 0
   * - Gate
     - 0.621 ns (buffer gate, 89 fF)
     - 0.451 ns (match buffer, 47 fF)
     - +0.170 ns
   * - Trunk
     - 0.683 ns (252 fF)
     - 0.814 ns (356 fF)
     - -0.131 ns
   * - Branch
     - 0.677 ns (254 fF)
     - 0.659 ns (152 fF)
     - +0.018 ns
   * - Post-route buffer
     - 0.689 ns (242 fF)
     -
     - +0.689 ns
   * - Tap
     - 0.627 ns (211 fF)
     - 0.308 ns (clkbuf_2, 8 fF)
     - +0.319 ns
   * - Leaf
     - 0.408 ns (59 fF)
     - 0.244 ns (22 fF)
     - +0.164 ns
   * - Arrival
     - 3.992 ns
     - 2.765 ns
     - 1.226 ns

The latest sink lies only 2,610 um of wire from the gates. It is late because
its gate carries 89 fF and because the post-route stage added a seventh
stage on its branch. The earliest sink's tap was already reduced to a clkbuf_2, and
the sink still arrives 0.7 ns ahead of the mean of all sinks (3.473 ns).

Derivation of the tree
~~~~~~~~~~~~~~~~~~~~~~

This section derives the estimate, the limits, the placement of the upper
buffers and the balancing of the tree that ``flow/clock_trunk.tcl`` builds.
Figures come from run r15's tree and from OpenSTA chains, as stated. Routed
in run r29, the tree measures 3.431 ns of insertion and 0.629 ns of skew on
sign-off's slow-corner extraction.

Every tree net must stay at or below 0.60 ns of slew at its farthest load, at
the slow corner on the routed net. The antenna rounds' growth of 2 to 3%
(runs r14 and r15) takes that to at most 0.62 ns, below the 0.675 ns (90%)
at which the post-route stage sizes a driver and the 0.7275 ns (97%) at which
it adds a buffer.

The limits are checked on an estimate that follows the route round the
macros. It is the pins' bounding-box estimate plus, for the load whose
connection from the driver detours most, the length of the shortest path
round the macro outlines less the Manhattan distance, at 0.215 fF/um. On run
r15's nets this estimate gives the following routed/estimated ratios (leaves
keep the bounding box, whose ratio exceeds 1.13 only on a 6 fF net):

.. list-table::
   :header-rows: 1

   * - Level
     - Median
     - Max
     - Max on the bounding box
   * - Trunk
     - 0.93
     - 1.06
     - 1.94
   * - Branch
     - 0.85
     - 1.01
     - 1.42
   * - Tap
     - 0.88
     - 1.09
     - 1.41

The limits below allow a ratio of 1.10. Long nets were measured in OpenSTA on
chains of equal stages (ss_100C_1v60, no derate), each stage driving a
distributed wire of 0.196 fF/um and 0.28 ohm/um with the next stage's input
at its end (delay / slew at the far end in ns, load given for clkbuf_16):

.. list-table::
   :header-rows: 1

   * - Wire
     - Load
     - clkbuf_16
     - clkbuf_8
   * - 500 um
     - 106 fF
     - 0.380 / 0.186
     - 0.493 / 0.283
   * - 1,000 um
     - 204 fF
     - 0.557 / 0.326
     - 0.787 / 0.531
   * - 1,250 um
     - 253 fF
     - 0.647 / 0.404
     - 0.933 / 0.658
   * - 1,500 um
     - 302 fF
     - 0.739 / 0.482
     - 1.066 / 0.787
   * - 1,750 um
     - 351 fF
     - 0.833 / 0.564
     - 1.201 / 0.916
   * - 2,000 um
     - 400 fF
     - 0.926 / 0.646
     - 1.337 / 1.048

A clkbuf_16 reaches the slew target at 1,863 um (373 fF, 0.875 ns), and a
clkbuf_8 at about 1,140 um (230 fF). Against the lumped rows above, the wire
adds about 0.05 ns of delay and 0.025 ns of slew at 2,000 um. With the same
chains, a sdlclkp_4 after the root takes 0.406, 0.455, 0.488 and 0.521 ns at
25, 40, 50 and 60 fF. A leaf after a tap at 0.55 ns of slew takes 0.530 ns at
100 fF and 0.552 ns at 120 fF, and gives 0.128 and 0.147 ns of slew at the
typical corner.

The slew target alone would allow 340 fF (estimated) on every clkbuf_16 net,
and a path with every net there would take about 4.1 ns. The limits are
therefore set by the delay budget of the farthest sink, which lies 3,395 um of
wire from the gates. With 10% more wire than its route, trunk and branch each
carry about 1,350 um (273 fF) on that path, with 800 um of tap net and 250 um
of leaf net.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Limit (estimate)
     - Routed at 1.10
     - Slew at that load
   * - Gate
     - sdlclkp_4
     - 50 fF (six trunk buffers)
     - 55 fF
     - 0.32 ns
   * - Trunk
     - clkbuf_16
     - 300 fF
     - 330 fF
     - 0.53 ns
   * - Branch
     - clkbuf_16
     - 300 fF
     - 330 fF
     - 0.53 ns
   * - Tap
     - clkbuf_16
     - 250 fF
     - 275 fF
     - 0.44 ns
   * - Leaf
     - clkbuf_16
     - 100 fF and 24 sinks
     - 110 fF
     - 0.138 ns at the typical corner

A clock with more branches than its gate can drive shares trunks between
them, up to three branches on a trunk. The budget's trunk row assumes one
branch, so a shared trunk on a long path has less reach. Every trunk, branch and tap buffer must stand on the route from
its driver towards its loads, so that the wire along a path from the gates
stays within 10% of the route distance of its sinks. The branch point is
snapped out of the macros and the write S channel before its nets are
estimated (CR-4).

The budget at these limits is given below, with the SDC's late derate of
1.05, as ``make clock-tree`` measures it. The first two columns put every net
of the path at its limit, at run r15's median and worst routed/estimated
ratio. The third is the farthest sink's path with 10% more wire than its route
distance.

.. list-table::
   :header-rows: 1

   * - Stage
     - At the limits, median ratio
     - At the limits, worst ratio
     - Farthest sink, route + 10%
   * - Port and root (run r15)
     - 0.288 ns
     - 0.288 ns
     - 0.288 ns
   * - Gate
     - 0.493 ns (44 fF)
     - 0.511 ns (50 fF)
     - 0.512 ns (50 fF)
   * - Trunk
     - 0.730 ns (279 fF)
     - 0.808 ns (318 fF)
     - 0.717 ns (273 fF)
   * - Branch
     - 0.683 ns (255 fF)
     - 0.778 ns (303 fF)
     - 0.717 ns (273 fF)
   * - Tap
     - 0.610 ns (220 fF)
     - 0.700 ns (272 fF)
     - 0.638 ns (237 fF)
   * - Leaf
     - 0.541 ns (87 fF)
     - 0.571 ns (113 fF)
     - 0.557 ns (100 fF)
   * - Total
     - 3.345 ns
     - 3.655 ns
     - 3.429 ns

At the median ratio the path fits 3.5 ns with 0.155 ns to spare, and the
farthest sink fits with 0.07 ns. A path with every net at its level's worst
ratio would miss by 0.155 ns, so the limits must be checked again after global
routing (good to about 12%, as measured above), and a net over its limit there
must be split or its subtree rebuilt before detailed routing. All slews stay at or below 0.53 ns,
so no post-route buffer should be needed.

Skew
^^^^

The 0.7 ns of skew is shared among the levels. The budget of a level is the
spread that it may add between two sinks after the level above has been
balanced.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - Run r15, latest against earliest sink
     - Held by
   * - Gate and match buffer
     - 0.05 ns
     - +0.170 ns
     - equal gate loads, and the match cell and gate sizes chosen on them
       (not built: the delay cells below take up the gates' spread)
   * - Trunk and branch
     - 0.15 ns
     - -0.113 ns
     - wire or a cell added ahead of early subtrees
   * - Post-route buffers
     - 0
     - +0.689 ns
     - the slew limits above
   * - Tap
     - 0.15 ns
     - +0.319 ns
     - wire or a cell added ahead of early taps
   * - Leaf
     - 0.10 ns
     - +0.164 ns
     - leaf loads between 60 and 100 fF (0.044 ns apart at the slow corner),
       which the leaf split does not hold (see below)
   * - Routing and derate
     - 0.25 ns
     -
     - ratio spread (0.85 to 1.09) and the post-route stage's repairs
   * - Total
     - 0.70 ns
     - 1.226 ns
     -

Two rows are not held as built. The leaf split stops at 24 sinks or 100 fF,
so that 422 of the 737 leaves carry less than 60 fF (95 less than 30 fF),
and a leaf stage takes 0.31 ns under 30 fF against 0.41 ns over 90 fF. The
smallest delay step (0.245 ns) plus the balancing margin (0.06 ns) cannot
remove a lead under 0.305 ns. The gates are not sized to equal loads either:
on run r17's global route the drain gate (9.6 fF, two trunks) takes
0.333 ns and the row and column gates 0.504 and 0.505 ns. The delay cells at
the levels below take up both spreads where they exceed a step.

An early subtree is slowed ahead of its buffer rather than by a weaker
buffer, because a weaker buffer also raises the subtree's slew. The steps
were measured in OpenSTA at ss_100C_1v60 without derate, after a clkbuf_16
net of 1,500 um (0.48 ns of slew). A cell ahead of a buffer drives only that
buffer's input through 20 um of wire, so its step does not depend on the load
below.

.. list-table::
   :header-rows: 1

   * - Means
     - Extra delay
     - Slew below
   * - 100 um more wire on a clkbuf_16 net
     - 0.032 ns
     - +0.02 ns
   * - clkbuf_16 replaced by clkbuf_8
     - 0.067, 0.126, 0.244 ns at 50, 100, 200 fF
     - 0.18, 0.30, 0.55 ns
   * - clkbuf_16 replaced by clkbuf_4
     - 0.211, 0.376 ns at 50, 100 fF
     - 0.29, 0.51 ns
   * - clkbuf_2 ahead of the buffer
     - 0.233 ns
     - unchanged
   * - clkbuf_4 ahead of the buffer
     - 0.260 ns
     - unchanged
   * - clkdlybuf4s18_2 ahead of the buffer
     - 0.361 ns
     - unchanged
   * - clkdlybuf4s15_2 ahead of the buffer
     - 0.394 ns
     - unchanged
   * - clkdlybuf4s15_1 ahead of the buffer
     - 0.452 ns
     - unchanged
   * - clkdlybuf4s25_2 ahead of the buffer
     - 0.523 ns
     - unchanged
   * - clkdlybuf4s25_1 ahead of the buffer
     - 0.608 ns
     - unchanged
   * - clkdlybuf4s50_1 or _2 ahead of the buffer
     - 0.933 or 0.939 ns
     - unchanged
   * - sdlclkp_4 replaced by sdlclkp_2
     - 0.090, 0.135 ns at 40, 60 fF
     - 0.40, 0.55 ns
   * - sdlclkp_4 replaced by sdlclkp_1
     - 0.269, 0.414 ns at 40, 60 fF
     - 0.74, 1.03 ns

Wire gives steps of 0.03 ns at any level, and a cell ahead of the buffer gives
0.23 to 0.94 ns, so together they cover every lead that the budgets leave.
To compare a step with the figures of ``make clock-tree``, you multiply it by
the derate of 1.05.

Lower bound of insertion
^^^^^^^^^^^^^^^^^^^^^^^^

No clock wire can cross a macro, so the distance from the root to a sink is
the shortest path round the macro outlines. From the gates beside the clk pin
(x = 1,508 um, y = 30 um) the farthest sink is a register of ``u_regs`` at
x = 2,913 um, y = 2,020 um, 3,395 um of wire away (half of the sinks lie
within 2,425 um). The centroid of the 9,026 sinks of run r15 is at
x = 1,422 um, y = 1,479 um, inside macro 7, and the nearest free point below
it (x = 1,420 um, y = 1,305 um) lies 2,375 um from the farthest sink.

The bounds are taken with the SDC's derate and the root as in run r15
(0.288 ns to the gates). The distance-only bound takes a gate with one
clkbuf_16 load (0.406 ns), a 60 fF leaf (0.486 ns) and the fewest clkbuf_16
stages that carry the remaining wire at the slew target (two). The six-level
figure shares the wire between trunk and branch and gives the tap 800 um and
ten leaves, with the same gate and leaf. The last column is the farthest sink
at the limits above, with 10% more wire than its route.

.. list-table::
   :header-rows: 1

   * - Root
     - Farthest sink
     - Distance-only bound
     - Six levels, light loads
     - At the limits, route + 10%
   * - clk pin at the south edge's centre (today)
     - 3,395 um
     - 2.81 ns
     - 3.17 ns
     - 3.43 ns
   * - Sink centroid
     - 2,375 um
     - 2.42 ns
     - 2.79 ns
     - 3.01 ns

The 3.5 ns target can be reached with this floorplan and clock pin, but the
farthest sinks keep only about 0.07 ns at the limits. A root at the sink
centroid would gain about 0.4 ns, but only if the clock arrived there without
another stage. From the nearest edge point (north edge at x = 1,400 um,
1,280 um of wire away) that stage costs about 0.69 ns, more than it gains. A
root at that point of the north edge itself (3,160 um to the farthest sink)
would gain about 0.1 ns over today's (3.33 ns at the limits, route + 10%).

Root position
^^^^^^^^^^^^^

Run r19, a trial on run r16's placement at the clock tree stage, compared
today's root with three others. The clk pin, the root buffer, the four gates and their
trunk buffers were moved together, and ``flow/clock_trunk.tcl`` built the
tree with the limits above. The figures come from ``scripts/clock_tree.py``
at the slow corner, on placement parasitics and after the flow's global route
without its repair. The farthest sink is taken along the route round the
macros from the gate row.

.. list-table::
   :header-rows: 1

   * - Root (clk pin)
     - Farthest sink
     - Insertion and skew, placement
     - Insertion and skew, global route
     - Worst tree net slew, global route
     - Worst setup, global route
   * - South edge, x = 1,482.81 um (today)
     - 3,422 um
     - 3.373 and 0.367 ns
     - 3.415 and 0.394 ns
     - 0.531 ns
     - -0.196 ns
   * - North edge, x = 1,423.93 um
     - 3,170 um
     - 3.383 and 0.337 ns
     - 3.408 and 0.334 ns
     - 0.613 ns
     - +0.365 ns
   * - South edge, x = 1,423.93 um (under the sink centroid)
     - 3,481 um
     - 3.421 and 0.325 ns
     - 3.605 and 0.527 ns
     - 0.830 ns
     - -0.538 ns
   * - West edge, y = 1,478.66 um (beside the sink centroid)
     - 3,925 um
     - 3.468 and 0.346 ns
     - 3.566 and 0.440 ns
     - 0.593 ns
     - -0.294 ns

No other root gains insertion. The north edge brings the farthest sink 252 um
nearer, but the buffer clock reaches its sinks beside macro 0 through one
branch of 392 fF (``clknet_branch_buffer_0``), above the 300 fF limit and the
0.60 ns slew target, and that path sets the insertion. The north root lowers
the skew by 0.06 ns and clears the worst setup path, the enable of
``u_buffer_gate``, whose data path from lane 0 is 0.69 ns shorter to a gate
at the north edge. A move of 59 um along the south edge raised the insertion
by 0.19 ns after global route, so differences of a few tens of picoseconds
between roots lie within the spread of the tree builder itself.

The clk pin is kept at the centre of the south edge. A north root is worth
another trial once the branch limit holds for the buffer clock's south-west
sinks. If you move the pin, start in ``flow/pins.tcl`` and run the placement
again. ``flow/scan_stitch.tcl`` and ``flow/clock_trunk.tcl`` place the clock
cells for a pin on the south edge and must learn the other edges, and
``scripts/check_floorplan.py`` and the pin table in ``doc/integration.rst``
expect clk at the centre of the south edge.

Post-route clock repair
~~~~~~~~~~~~~~~~~~~~~~~

The tree is built and balanced on placement estimates, so the post-route
stage (``flow/eco_route.tcl``) repairs the clock on its own extraction of the
routed database before it repairs data paths (``flow/eco_clock.tcl``):

- the driver of each clock net over 90% of the 0.75 ns slew limit at the
  slow corner is sized up, up to clkbuf_16;
- a clock net over 97% of the limit (0.7275 ns) with a clkbuf_16 driver
  gets a clkbuf_16 halfway along its route. Such a buffer adds 0.3 to 0.4 ns
  to every sink below it: a trial that buffered nets from 90% of the limit
  lost 0.44 ns of setup (run r14's record). The 3% covers the antenna rounds
  that come after the clock repair, which took the buffer clock's branch 4
  from 0.736 to 0.7504 ns in run r14;
- each port register of ``clk`` that arrives more than 0.4 ns before the
  mean of all ``clk`` registers gets a delay in front of it, a clkbuf_16 for
  a leaf group or a clkbuf_2, clkdlybuf4s15, 25 or 50 for a single register,
  because the port budgets assume the mean arrival. The global-route stage
  compares with the mean of the port registers alone, which sits 0.3 to
  0.4 ns earlier, so it left the drain's skid registers early in run r13.

A clock buffer moves every sink below it, and the stage times the split
nets on global-route estimates until its last extraction. In run r15 its
hold repair read +0.052 ns at the fast corner on those estimates and
-0.042 ns extracted, at the write data pins of ``u_buffer/g_macro[6]``,
whose macro clock came to sit 0.6 ns later behind the new buffer on branch
4. A touch-up stage (``flow/eco_touchup.tcl``) therefore follows: it
extracts the stage's routed database, repairs setup and hold with every
unchanged net on its extracted values, routes the changed nets with the
same antenna rounds, and fails unless every slack ends at zero or above.
Both stages buffer a data net that repair leaves over its slew limit
halfway along the straight line from its driver to its loads, or, where
that line lies on a macro, at the point off the macros whose longer
Manhattan distance to the driver and to the loads is the least, which lies
in a channel round the macro (design review CR-23). In the ECO flow
the touch-up runs in two passes, each in a session of its own, since the ECO repair's antenna rounds and reroutes can load nets that
neither stage changed: the first pass may leave data nets over a limit, no
more than its input had, and the second must leave none (design review
CR-22).

The antenna rounds of both stages and of the ECO repair route each net that
``repair_antennas`` gives a diode, or leaves without its wire, globally
again on its own, and that incremental route ignores the clock nets' layers
(design review CR-21). The rounds therefore use no ratio margin, so that
only the nets over their ratio are routed again, and a clock net left
without its wire takes back its guides from before the round, with the new
guides within two gcells of its new or moved cells (``eco_route_antennas``
and ``eco_clock_guides_restore`` in ``flow/eco_procs.tcl``).
A clock net that needs diodes still gets them: in trial r29t eleven diodes
on a branch net, routed again on met3 and met4, took the latest ``clk``
sink 10 ps later, over the stage's 5 ps bound, so such a net stops the
stage.

In run r29 the routed tree needed none of these repairs: on the stage's
extraction of the routed database no clock net was over 0.675 ns of slew,
every port register of ``clk`` lay within -0.341 and +0.231 ns of the mean,
and the trim below found no subtree early enough to delay. The insertion
read 3.434 ns before the stage and 3.431 ns after it.

Trim of early subtrees
^^^^^^^^^^^^^^^^^^^^^^

The trim is on in the flow (``RSD_CLOCK_TRIM=0`` turns it off). A pin that
the stage's routed input holds over its antenna ratio with a diode already
on its net takes a larger cell before the stage's first detailed route
(design review CR-16). A resize between two detailed routes left open nets
(design review CR-17), so the stage resizes no cell there unless
``RSD_ANTENNA_RESIZE=1`` is set.

The tree's delay cells are chosen on placement parasitics (design review
CR-10). Once routed, in run r18, the drain clock's and the ungated clock's
early leaves came about 0.45 ns earlier than on the global route, while the
row clock's latest sinks stayed, and skew ended at 0.763 ns on sign-off's
extraction. After its port delays the post-route stage therefore trims the
tree on its own extraction of the routed database (``clock_delay_subtrees``
in ``flow/eco_clock.tcl``):

- the target is the latest register arrival of ``clk`` less an offset of
  0.40 ns;
- a leaf buffer whose latest sink, through any port delay below it, leads
  the target by more than a margin of 0.10 ns plus the smallest step
  (0.165 ns) gets a chain of delay cells at its input; a tap whose leaves
  all lead that much gets one chain for its least early leaf, and its
  leaves get their own only if they are still that early;
- each chain fills the lead, longest step first, and never passes the
  target; each cell is placed at the buffer it delays, then legalized and
  routed with the stage's other changes, before its setup and hold repair
  and antenna rounds;
- after each round (two at most) the stage reads its extraction again for
  every net whose pins are unchanged: a net whose only change is a buffer's
  input pin taken by a delay cell keeps its extracted values under the
  delay cell's pin, so that only the short nets inside the chains carry
  estimates;
- the stage fails if the latest arrival after the trim is above the figure
  before it (``make trim-test`` runs the stage with its target 0.3 ns past
  the latest sink and must see it stop there), and, as before, if the
  routed result's insertion rises more than 5 ps over the input's or any
  net is left over a slew, capacitance or antenna limit.

The figures follow from what the records measured:

- the steps are medians over eight leaves each, one cell ahead of each of
  the 64 earliest leaves of run r18's routed database, on its extraction at
  the slow corner with the late derate (trial r22). They run about 0.1 ns
  below the placement figures that ``flow/clock_trunk.tcl`` uses, and a tap's
  step comes shorter than a leaf's, which is why a second round follows;

  .. list-table::
     :header-rows: 1

     * - Cell
       - Step, median
       - Range
     * - clkdlybuf4s25_1
       - 0.538 ns
       - 0.487 to 0.568 ns
     * - clkdlybuf4s15_1
       - 0.382 ns
       - 0.333 to 0.406 ns
     * - clkdlybuf4s15_2
       - 0.360 ns
       - 0.303 to 0.377 ns
     * - clkdlybuf4s18_2
       - 0.333 ns
       - 0.272 to 0.349 ns
     * - clkbuf_4
       - 0.213 ns
       - 0.151 to 0.222 ns
     * - clkbuf_2
       - 0.165 ns
       - 0.123 to 0.208 ns

- a leaf left alone can sit as early as the target less the margin and the
  smallest step, so skew after the trim is at most the offset plus the
  margin plus 0.165 ns on the stage's extraction. The stage's extraction
  read r18's tree 9 ps wider than sign-off's (0.772 against 0.763 ns), so a
  bound set on it holds on sign-off's. The bound is set at 0.665 ns, which
  keeps 0.035 ns of the specification's 0.7 ns for what the later stages
  change (the touch-up and the ECO's repair place no clock cells, but the
  ECO hangs new registers on leaves);
- the margin must be wider than any step falls short of its median
  (0.062 ns at most, clkbuf_4), so that a leaf whose chain came short is
  still over the line in the second round and gets another cell; it is
  0.10 ns, and the offset takes the rest of the bound, 0.40 ns;
- a chain overshoots the target by at most the spread of its cells above
  their medians (0.043 ns for one clkbuf_2), which leaves a trimmed leaf
  0.35 ns or more below the latest sink. The trim therefore cannot take up
  the insertion's margin (26 ps in run r18, 3.474 against 3.5 ns), and the
  check above makes any rise a failure rather than a figure.

In run r24 the trim placed 13 cells, and sign-off's slow extraction read
``clk`` skew 0.643 ns at an insertion of 3.474 ns, against 0.763 ns of skew
on run r18's tree without it. In run r29 it placed none, since no subtree
led the target by more than the margin and the smallest step.

The picture shows the trunk, branch and tap nets of run r18's tree stage as straight
lines from driver to load over the macro outlines: ungated clock black, row
red, column blue, buffer green and drain purple.

.. image:: images/clock_tree.png

Floorplan
---------

The core area is (synthesized cell area + 8 x 284,538 um2) / 0.45 at an
aspect ratio of 1.4 to 1. The macros (683.1 x 416.54 um) form three unrotated
rows of three, three and two, west to east after a west zone of about 330 um
that holds the row path. Row 0 (south) holds macros 0 to 2, row 1 macros 3 to
5 and row 2 macros 6 and 7. Rows 0 and 2 are R0 and row 1 is MX, so that two
read sides face one read channel and two write sides face one write channel.
About 160 um separate the macros of a row, for their side pins and for the
wires that cross the rows (80 um gaps ran at 110 to 118% of their vertical
tracks in run r06). The gaps are kept for wires: blockages keep logic out of
them but for a band of 16 um at each macro's side pins, since in run r07 the
placer filled them with the buffer's and the lanes' logic and its own nets
overflowed them. Each macro has a halo of 20 um, which leaves room for the
wires that turn round its corners (run r08 overflowed round the west corners
of macros 3 and 6 with 8 um), and the placer aims at a density of 0.40.

The die is 2,965.62 x 2,127.04 um (6.31 mm2) and the core 2,945.38 x
2,105.28 um, inside a margin of about 10 um for the pins. The synthesized
cells and the macros fill 45% of the core (runs r06 to r09), and the routed
base's cells (taps, fill and decap excluded) with the macros 50.38% (run r29,
``make figures``). Both revisions keep this outline.

.. list-table::
   :header-rows: 1

   * - Channel (south to north)
     - Height
     - Faces
   * - write S
     - about 100 um
     - port 0 of row 0 (3 macros)
   * - read A
     - about 170 um
     - port 1 of rows 0 and 1 (6 macros)
   * - write B
     - about 200 um
     - port 0 of rows 1 and 2 (5 macros)
   * - read C
     - about 80 um
     - port 1 of row 2 (2 macros)
   * - north strip
     - the rest, about 310 um
     - APB, registers, reread

A write edge carries 72 signal pins (din0, dout0, wmask0, addr0[1:0] and
addr1[8:7]) and a read edge 35. The channels between the rows also carry the
buses between the lanes, the row path and the wrappers, and those set their
heights: in the first global route (run r06), with read A at 80 um and write
B at 120 um, they ran at 93% and 83% of their horizontal tracks and the
route overflowed. Each wrapper's port and capture registers sit in its
channels. Other logic is kept out of the channels by blockages, and the
cross-array buses run through the channels between the rows. The column
lanes are placed where the placer puts them, mostly in the west zone (55% of
their area in run r16), and no region holds them. The column solver sits in
the north strip towards the east, the drain and the output at the east edge,
with the column control and its mode select between the buffer banks on the
solver's start path. The clock enters at the centre of the south edge.

Run r20, a trial at global placement on run r16's database, fenced the lanes
in the east zone and the slot east of macro 7. Both cases were placed with
the flow's timing-driven global placement from the same input (run r16's
``3_2_place_iop.odb``) at 3 threads, and routed globally with two congestion
rounds as a probe of demand.

.. list-table::
   :header-rows: 1

   * - Measured at global placement
     - Lanes west
     - Lanes east
     - Lanes and drain east
   * - Signal net wire length (HPWL)
     - 4,154,171 um
     - 4,802,916 um
     - 4,809,885 um
   * - Global route wire length
     - 5,760,816 um
     - 6,518,147 um
     - 6,577,832 um
   * - Global route overflow (GCell edges)
     - 6,025
     - 45,924
     - 42,830
   * - Setup WNS, slow corner, placement parasitics
     - +1.089 ns
     - -2.133 ns
     - +1.237 ns
   * - Column gate sinks, centroid and farthest from the clk pin
     - 1,550 and 3,245 um
     - 2,500 and 3,320 um
     - 2,476 and 3,327 um

The fence shortens the lanes' own nets by 15% but lengthens the design's
wiring and congestion, and it takes the column clock's sinks away from the
clock pin, so the lanes stay unfenced. If you fence them, fence the drain
with them, because otherwise the fence takes the edge that holds the output
pins and the path from ``out_ready`` misses setup by 2.13 ns. Note that the
east zone and the slot have 846,000 um2 of free rows, and the lanes, the
column solver, the drain and the column control take 372,000 um2 at global
placement, more than the 338,000 um2 that a density of 0.40 allows. The
fenced placements stopped at an overflow of 0.19, since the placer puts its
timing repair buffers at the top level, outside any region. Without timing
driven placement both cases reach 0.10, and the east case still has 5.8%
more wire length.

The macro Liberty limits addr0, wmask0 and addr1 to a 0.04 ns transition,
which no sky130hd cell meets at the slow corner. The flow reads a run-time
copy of the view with 0.15 ns on those pins, places a buf_8 next to each of
them, and fails if one is missed. OpenSTA sets no transition limit on a single
pin, so sign-off holds them to the SDC's design limit of 0.75 ns. Read data
(dout0 and dout1) leaves the macros after the falling edge, so the capture
registers have half a period. Before global placement the flow fixes each
capture flop just outside the halo, straight out from its pin, places a buf_4
there instead where a pin has other loads, and fails if a pin is missed (in
run r10, without this, macro 1's dout1[23] drove 85.52 fF against the
Liberty's 27.56 fF at the slow corner).

Pins: stream input on the west edge, output stream and status on the east,
APB and reread on the north, and clock, reset and test ports on the south.
Signals use met1 to met4. The grid has met1 rails, met4 vertical straps and
met5 horizontal straps, which are the chip grid's and the block's supply pins
and cross every macro's met4 ring. Static IR drop must stay within 3% per rail
with 4 mW for each macro.

Scan
----

Full scan with mux-D flops: eight core chains on clk and one chain on pclk,
none mixing clocks, stitched by placement, and none ending on a synchronizer's
first stage. The scan ports stand in the RTL, with ``scan_out`` low until
insertion.

ECO room
--------

The ECO revision (interface specification, ECO revision) changes four units
and the top level. The column control counts F against the new threshold and
counts the mixed-limit columns of each SDS. The column solver flags a mixed
column with 2L - F above 6 in its key, each lane keeps that flag with the key
and qualifies it with its root count, and the register file holds the count of
the last SDS. The ECO adds 22 flops and no clock gate, and its logic reads
only signals that the base already has at the column failure check.

What it adds
~~~~~~~~~~~~

Two figures are given for each unit. The first comes from synthesizing the
base RTL (commit fe239de) and the ECO copy that ``make eco-rtl`` writes from
it, each with the flow's synthesis step and settings. Its flops are exact. Its
other cells do not measure the change, because ABC maps a changed module
differently throughout. The solver loses 267 cells and one lane 172 where the
ECO adds 10 and 2, the five identical lanes already differ by up to 101 cells
in the base, and the whole block loses 376. The second figure synthesizes the
added logic alone, cut at the base signals that it reads, with the slow-corner
library, and counts each flop as the scan flop that replaces it. The room is
sized from this estimate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops added
     - Cells, base
     - Cells, ECO
     - Cells of the added logic alone
     - Area of the added logic
   * - rsd_column_control
     - 8
     - 1,750
     - 1,784
     - 37
     - 394 um2
   * - rsd_regs
     - 8
     - 1,683
     - 1,753
     - 43
     - 425 um2
   * - rsd_column_solver
     - 1
     - 8,431
     - 8,164
     - 10
     - 99 um2
   * - rsd_column_lane (each of five)
     - 1
     - 3,248 to 3,349
     - 3,124 to 3,313
     - 2
     - 45 um2
   * - rsd (top level)
     - 0
     - 35
     - 37
     - 1
     - 9 um2
   * - whole block
     - 22
     - 47,053
     - 46,677
     - 101
     - 1,152 um2

The ECO adds about 100 cells, and a few more at the mode select, about a third
of the 300 that the specification allows. Hold buffers and a revised ECO still
fit in the limit.

Where the room is kept
~~~~~~~~~~~~~~~~~~~~~~

Room is kept as free placement sites beside the flops that each change joins,
not as spare cells. Spare logic cells would have no function in the base, so
they would stand unmatched in its equivalence proof and lengthen its scan
chains, and a spare set that covers the 15 or so cell functions of the added
logic would be several times larger than the logic itself. A partial-density
placement blockage cannot hold the room either. On the flow's gcd example,
with a blockage over a quarter of the core, the global placer counted the same
fixed area at a maximum density of 0.1 and of 0.5, that of a full blockage,
and the detailed placer then failed its check on the tap cells inside it
(DPL-0033).

flow/eco_room.tcl therefore holds the room with decap_12 cells named
``eco_room_<site>_<n>`` and marked FIRM, placed after detailed placement in
the free sites nearest to the anchor flops of each site. The ECO deletes the
holders of a site and places its cells in their sites. Deleted holders are
neither added nor moved cells, so they do not count in the limit of 300. Each
site gets twice the estimated area of its added logic.

.. list-table::
   :header-rows: 1

   * - Site
     - Anchor flops
     - Holders
     - Room
     - Clock leaf within reach (run r10)
   * - mode_select
     - ``u_column_control/erasure_mode``
     - 4
     - 60 um2
     - none needed
   * - column_count
     - ``u_column_control/done_failed_columns``
     - 53
     - 796 um2
     - clknet_leaf_82_column_clock, 21 sinks, 9 um
   * - registers
     - ``u_regs/last_status``
     - 58
     - 871 um2
     - clknet_leaf_30_clock_root_regs, 19 sinks, 60 um
   * - solver_key
     - ``u_column_solver/key_fail``
     - 13
     - 195 um2
     - clknet_leaf_152_column_clock, 19 sinks, 53 um
   * - lane_key_0 to lane_key_4
     - ``column_key_fail`` of each lane
     - 6 each
     - 90 um2 each
     - the leaf of the anchor flop, 31 sinks

The mode select needs no new flop. Its comparison changes from 5 to 3 in
place, and its holders are for the few gates that the new comparison maps to.
Every lane's key flop sits on a leaf of 31 sinks in run r10, and no leaf of
the column clock within 120 um of the lanes has fewer than 30 sinks, so each
new lane flop joins the leaf of its lane's ``column_key_fail``. The other new
flops join the leaves named in the table, which have room below 30 sinks. Each
new flop joins the scan chain of its anchor flops (chain 6 for the column
control's count, 7 for the register file, 3 for the solver and the lanes in
run r10).

The leaves named are those of run r10. The tree that flow/clock_trunk.tcl now
builds for clk holds a leaf to 24 sinks and 100 fF. A new flop adds about 4 fF
(1.7 fF of pin and about 10 um of wire), so the eight flops of the count and
the eight of the register file each need two or three leaves below those
limits, which the tree must leave where it clusters the anchor flops.

The script was run on run r10's database after detailed placement, with the
result written outside the run. It placed 158 holders (2,372 um2) in 7 s, each
within 33 um of its site's anchor flops, and ``check_placement`` passed. On a
database without the anchor flops it stops with FLW-951.

The base flow does not run it. The ECO's own script needed no held room: the
base's routed database is about half full, so its new cells were legalized
into free sites near their loads with every base cell locked (none moved in
run r30, see the subsection below). The holders would only matter for a base placed much denser than this one. Since the ECO
freezes the base's placement and tree, a decision to add them would have to
come before the base's sign-off.

ECO as built
~~~~~~~~~~~~

The ECO is made on the base's routed database by ``make eco-flow``. The
patch comes from synthesizing the ECO's RTL and copying the fan-in cone of
every register whose next state changed, until each cone meets a base net
that z3 proves equal, so gate and net names of the base are never relied on.
The same patch on the base's synthesized netlist gives the netlist that
sign-off proves the layout and the RTL against. New flops join the nearest
leaf with room of their unit's gated clock and an existing scan chain. A
repair round then sizes and buffers the ECO's own nets within the 300 cells,
the base's touch-up stage follows in two passes (section Post-route clock
repair), and the routed result is filled and written as the ECO revision.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Endpoints changed or new (counted on run r11's base)
     - 33 (the 22 new flops, the two bank mode flops, key_fail and the
       eight read data bits of the register file)
   * - Cells placed by the patch (runs r29 and r30)
     - 136, with 10 base cells removed that it left without a load
   * - Cells changed, as sign-off counts them (run r30)
     - 183 of the 300 allowed (0 moved); the ECO repair's own
       count, with its 10 antenna diodes, is 187 before the touch-up
   * - Setup before and after the ECO repair, own extraction (run r30)
     - -4.776 ns and +0.063 ns (+0.073 ns on sign-off's extraction of
       the finished revision)

The ECO's RTL keeps the column solver's ``errata_length`` and
``check_fail`` and the register file's ``base_read_data`` as nets, so that
the patch's cones stop there, and each new flop is placed beside the
nearest sink of its own unit on that sink's clock leaf (run r14's record).

The patch is larger than the trial synthesis's 101 cells because the copied
cones stop only at proved-equal nets.