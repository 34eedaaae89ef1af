Detail boost engine specification
=================================

The detail boost engine (block and top module ``dbe``) runs a Laplacian-pyramid detail boost
for the still-capture path of a phone camera ISP. It works memory to memory on vertical luma
strips up to 1,024 pixels wide. Each pass processes one pyramid level of one strip, row by row,
at one column pair per cycle. The block is closed flat on ASAP7 at 889 ps at the SS corner
(0.63 V, 100 C) with 5% OCV, and is planned at about 50,000 standard cells and eight single-port
SRAMs. The sign-off limits set the size ceiling at 100,000 cells, twice that estimate, because
synthesis settings alone move the count by half. The ceiling records no miss.

A decompose pass reads one level on stream input 0. It splits the level into an edge-aware base
and a detail with a self-guided filter, cores and gains the detail, adds the base back, subtracts
the bilinear upsampling of the 2x2 average of the base, and writes the result as the band on
output 0. The 2x2 average is written on output 1 as the next level. A reconstruct pass reads a
band on input 0 and the coarser result on input 1, upsamples the coarser result with the same
filter and adds the band. Both passes use one expand datapath, so at unity gain and zero coring
a reconstruct returns the decompose input exactly at every level.

The top-level parameter ``LANES`` sets the datapath width. At 2 the engine takes one beat (two
pixels) per cycle, and at 1 it takes one beat every two cycles through one pixel datapath. Ports,
registers and the stream protocol are specified in doc/interface.rst.

Release 1.5 adds a second detail gain for negative detail, with its enable, and a read-only revision
register, as the negative detail gain change request asks. Its layout is a new run of the flow
at release 1.4's frozen outline, so the ports, clocks, timing budgets, outline, pins, power grid
and macros are those of release 1.4.

Parameters
----------

A strip is processed with one parameter set, the active set. Software writes a shadow set over
AHB-Lite and commits it, and the set becomes active at the start of the next strip (see Parameter
swap below).

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Field
     - Bits
     - Meaning
   * - mode
     - 1
     - 0 for decompose, 1 for reconstruct
   * - width
     - 11
     - W, pixels in a row of the level, a multiple of 4 from 16 to 1,024
   * - height
     - 13
     - R, rows in the strip, even, from 4 to 8,190
   * - eps
     - 20
     - regularisation in pixel² units, at least 1
   * - gain
     - 12
     - detail gain, unsigned 4.8 (256 is unity)
   * - coring
     - 12
     - coring threshold, unsigned 10.2 in quarter pixels (0 is none)
   * - negative_gain
     - 12
     - gain of negative cored detail while split is 1, unsigned 4.8
   * - split
     - 1
     - 1 gains negative cored detail by negative_gain, 0 gains all detail by gain

The fields negative_gain and split were added in release 1.5. They sit at the most significant
end of the RTL's parameter structure (``dbe_params_t``), above mode, so every field of release
1.4 keeps its bit positions and no existing register is renumbered.

A row of the level has P = W/2 column pairs (8 to 512). The next level has R/2 rows of W/2
pixels, which is W/4 beats a row.

Arithmetic
----------

The RTL and the reference model compute exactly the values below. All quantities are integers.
Division is floor division of non-negative integers unless a sign is stated, and ``>>`` is an
arithmetic shift, so it also floors a negative value.

Input and replication
~~~~~~~~~~~~~~~~~~~~~

X(y, x) is the 12-bit input pixel of a decompose strip, with y in [0, R) and x in [0, W). A strip
is filtered as an image of its own, with its edges replicated::

   Xr(y, x) = X(clamp(y, 0, R-1), clamp(x, 0, W-1))

Box statistics and variance term
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   S(y, x)  = sum of Xr(y+dy, x+dx) over dy, dx in [-2, 2]
   SS(y, x) = sum of Xr(y+dy, x+dx)^2 over the same window
   D        = 25*SS - S*S
   E        = 625*eps
   Y        = D + E

D is 625 times the variance of the window and is never negative. The model and the RTL clamp it
at 0 all the same, which changes no result. Y is at least 625, so it always has a leading one.

Reciprocal and coefficient a
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The divide normalises Y, looks up a 64-entry reciprocal seed and refines it with one truncated
Newton step::

   s       = number of leading zeros of Y as a 32-bit word
   Yn      = (Y << s) mod 2^32
   Dn      = (D << s) mod 2^32
   idx     = Yn[30:25]
   SEED[i] = (2^24 + 129 + 2*i) / (258 + 4*i)          for i in [0, 63]
   R0      = SEED[idx]
   mt      = Yn >> 16
   P1      = mt * R0
   T       = 2^32 - P1
   Tt      = T >> 15
   R1      = (R0 * Tt) >> 16
   Dt      = Dn >> 16
   a12     = min(4095, (Dt * R1 + 2^18) >> 19)

SEED[i] is 2^23/(129 + 2i) rounded half up. Dn loses no bit because D is at most Y. a12 is the
coefficient a in unsigned 0.12, and saturates at 4095.

Offset b, second box filter and base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   mean16  = (16*S + 12) / 25
   b16     = (mean16 * (4096 - a12) + 2048) >> 12
   Sa(y,x) = sum of a12(clamp(y+dy, 0, R-1), clamp(x+dx, 0, W-1)) over dy, dx in [-2, 2]
   Sb(y,x) = the same sum of b16
   base4   = min(16383, (Sa * X(y,x) + 256*Sb + 12800) / 25600)

a12 and b16 form images of their own, and the second box filter replicates their edge rows and
columns, not the pixels'. base4 is the base in quarter pixels (unsigned 12.2).

Detail, coring, gain and partial band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   d4 = 4*X(y,x) - base4                           (signed)
   cd = sign(d4) * max(|d4| - coring, 0)           (soft coring in quarter pixels)
   g  = negative_gain if split = 1 and cd < 0
        gain          otherwise
   gd = floor((cd * g + 128) / 256)                (signed floor)
   Pb = sat16s(floor((base4 + gd + 2) / 4))        (partial band, signed floor)

With split at 0 the gain g is gain at every pixel, and the engine is bit-exact with release 1.4.
With split at 1 negative cored detail is gained by negative_gain and the rest by gain. Where cd
is 0, both gains give gd = 0, so the choice there does not matter. The rounding of gd and the
saturation of Pb are those of release 1.4. The reconstruct pass uses no gain and is unchanged.

Reduce and expand
~~~~~~~~~~~~~~~~~

The next level is the rounded 2x2 average of the base, for k in [0, R/2) and j in [0, W/2)::

   red(k, j) = min(4095, (base4(2k,2j) + base4(2k,2j+1)
                          + base4(2k+1,2j) + base4(2k+1,2j+1) + 8) >> 4)

The RTL forms it from pair sums. The pair sum of an even base row, base4(2k,2j) + base4(2k,2j+1),
is stored and added to the pair sum of the odd row that follows.

The expand of a reduced image Q (R/2 rows of W/2 pixels) at a full-resolution pixel (y, x) is::

   qy = y >> 1
   qx = x >> 1
   ny = clamp(qy - 1 if y is even else qy + 1, 0, R/2 - 1)
   nx = clamp(qx - 1 if x is even else qx + 1, 0, W/2 - 1)
   up = (9*Q(qy,qx) + 3*Q(qy,nx) + 3*Q(ny,qx) + Q(ny,nx) + 8) >> 4

Reduce and expand replicate at the reduced level, so no base row outside the strip reaches a
reduced pixel and output 1 carries exactly R/2 rows.

Outputs
~~~~~~~

A decompose pass writes ``band(y, x) = sat13s(Pb - up(red)(y, x))`` on output 0 (R rows of W
pixels) and red on output 1 (R/2 rows of W/2 pixels). A reconstruct pass reads a band B (R rows
of W pixels, 13-bit signed) on input 0 and a coarser result C (R/2 rows of W/2 pixels, 12-bit) on
input 1, and writes ``clamp(B(y, x) + up(C)(y, x), 0, 4095)`` on output 0.

With coring 0 and g equal to 256 at every pixel, gd equals d4 and Pb equals X, so the band is
X - up(red) without saturation, and a reconstruct of that band with red returns X at every pixel.
That holds with gain 256 at split 0, and with gain and negative_gain both 256 at split 1.

Ranges and widths
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Quantity
     - Range
     - Width
   * - S, Sa
     - 0 to 102,375
     - 17 bits
   * - SS
     - 0 to 419,225,625
     - 29 bits
   * - D
     - 0 to 2,615,967,900
     - 32 bits
   * - E
     - 625 to 655,359,375
     - 30 bits
   * - Y
     - 625 to 3,271,327,275
     - 32 bits
   * - s
     - 0 to 22
     - 5 bits
   * - Yn, Dn, P1, T
     - Yn at least 2^31
     - 32 bits
   * - idx
     - 0 to 63
     - 6 bits
   * - R0
     - 32,897 to 65,028
     - 16 bits
   * - mt, Dt
     -
     - 16 bits
   * - Tt, R1
     -
     - 17 bits
   * - a12
     - 0 to 4,095
     - 12 bits, unsigned 0.12
   * - mean16, b16
     - 0 to 65,520
     - 16 bits, unsigned 12.4
   * - Sb
     - 0 to 1,638,000
     - 21 bits
   * - base4
     - 0 to 16,383
     - 14 bits, unsigned 12.2
   * - d4, cd
     - -16,383 to 16,380
     - 16 bits signed
   * - gd
     - -262,064 to 262,064
     - 19 bits signed
   * - Pb
     - -32,768 to 32,767 after saturation
     - 16 bits signed
   * - pair sum
     - 0 to 32,766
     - 15 bits
   * - red, up
     - 0 to 4,095
     - 12 bits
   * - band
     - -4,096 to 4,095
     - 13 bits signed

Row schedule
------------

Decompose
~~~~~~~~~

A decompose strip runs R + 6 row steps. Step t for t in [0, R) takes input row t, and steps R to
R + 5 are flush steps that take no input. In step t the engine does the following work.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Work in step t
     - Row
   * - pixel box over rows t-4 to t
     - centre row t-2
   * - coefficients a12 and b16
     - row t-2
   * - coefficient box, base and partial band
     - row t-4
   * - band on output 0
     - row t-6
   * - reduced row on output 1, odd steps only
     - row (t-5)/2

Rows that fall outside the strip are not produced, so output 0 carries band rows 0 to R-1 in
steps 6 to R + 5, and output 1 carries reduced rows 0 to R/2 - 1 in steps 5, 7, ... R + 3.

The top edge is replicated by initialising the stacks. In step 0 every pixel stack word is
written as five copies of row 0, with column sums of 5·X(0, x) and 5·X(0, x)². In step 2 every
coefficient stack word is written as four copies of the coefficients of row 0. The bottom edge is
replicated in the flush steps, in which the pixel box takes row R-1 as its new row and the
coefficient box takes the coefficients of row R-1 for every row below it.

Reduced row k is held in ``u_rd_(k mod 2)``. In even step 2k + 4 the pair sums of base row 2k
are written into ``u_rd_(k mod 2)``, over reduced row k-2, each word after its last read by the
expand of band row 2k-2. In odd step 2k + 5 the pair sums are read back, added to those of base
row 2k + 1, and reduced row k is written in their place and sent on output 1. Band row 2k-1,
expanded in the same step, uses reduced row k as it is formed.

Reconstruct
~~~~~~~~~~~

A reconstruct strip starts with one priming row step that takes coarse row 0 from input 1 into
``u_rd_0``. Steps 0 to R-1 follow. Step t takes band row t on input 0 and writes output row t.
In even steps t it also takes coarse row t/2 + 1, if it exists, into ``u_rd_((t/2 + 1) mod 2)``
over coarse row t/2 - 1, each word after its last read. A row step that takes no coarse beat
never stalls on input 1.

Row time and budget
~~~~~~~~~~~~~~~~~~~

At ``LANES = 2`` a row step takes one cycle for each column pair plus at most 16 cycles, which
cover the horizontal edge replication of the two box windows and of the expand and the row
turnaround. The control pads a row step to at least 24 cycles, so that at small widths the
read-modify-write of a stack word in one row finishes before the next row reads that word. At
W = 1,024 a row step takes at most 512 + 16 = 528 cycles in either pass, which is the row budget.
At ``LANES = 1`` a row step takes two cycles for each column pair plus at most 16, at most 1,040
cycles at W = 1,024.

Strip overhead
~~~~~~~~~~~~~~

A strip starts only after the previous strip has left the pipeline, so the stacks never hold two
strips. A decompose strip therefore takes R + 6 row steps plus the pipeline latency from input to
output 0, and a reconstruct strip R + 1 row steps plus its latency. The decompose overhead over R
row steps is 6 row steps plus the latency, which adds 6/R of a row step, and the latency spread
over R rows, to the mean cost of a row. The workload run measures it (see doc/interface.rst).

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 52 16

   * - Instance
     - Module
     - Function
     - Stages at LANES = 2
   * - ``u_in``
     - ``dbe_stream_in``
     - two-entry input buffers, unpacking of beats
     - 1
   * - ``u_ctrl``
     - ``dbe_ctrl``
     - strip control, row and pair counters, pass sequencing, edge replication, SRAM addresses,
       flush rows, strip start and end
     -
   * - ``u_stall``
     - ``dbe_stall``
     - the registered stall and its regional copies
     - 1
   * - ``u_box_pixel``
     - ``dbe_box_pixel``
     - running column sums of p and p² in the pixel stack, five-pair horizontal window, S and SS
     - 9, with the stack read
   * - ``u_solver``
     - ``dbe_solver``
     - D, Y, normalisation, seed, Newton step, a12 and b16
     - 16
   * - ``u_box_coef``
     - ``dbe_box_coef``
     - five-row column sums of a12 and b16 from the coefficient stack, horizontal window, Sa and Sb
     - 5
   * - ``u_boost``
     - ``dbe_boost``
     - base, detail, coring, gain select, gain and partial band
     - 9
   * - ``u_resample``
     - ``dbe_resample``
     - pair sums, reduce, band delay, expand, band or reconstruct sum and saturation
     - 5
   * - ``u_out``
     - ``dbe_stream_out``
     - output register and two-beat skid for each output, packing
     - 1
   * - ``u_regs``
     - ``dbe_regs``
     - AHB-Lite slave, shadow set, status and interrupt
     -
   * - ``u_cdc``
     - ``dbe_cdc``
     - clock-domain crossings and the pending set
     -

The solver's latency is the package constant ``SOLVER_LATENCY`` (16 unstalled cycles). Counted
from the stage that takes an input beat, S and SS are ready at stage 10, a12 and b16 at 26, Sa and
Sb at 31, the base at 35 and the band at 40, and the output register holds the beat at stage 41.
The package functions ``stage_sums`` to ``stage_band`` give these numbers for either lane count.
The multiplies in the solver and the boost take two stages each, and no stage is planned with
more than about 650 ps of logic at SS after placement. The centre pixel X(t-4, x) is read from
the pixel stack with the new row and delayed through the pipeline to the boost.

SRAMs, clock gates and synchronizers sit behind the wrappers ``dbe_sram_256x256``,
``dbe_sram_256x64``, ``dbe_sram_256x32``, ``dbe_clock_gate`` (the kit's ``ICGx1_ASAP7_75t_L``),
``dbe_sync`` and ``dbe_reset_sync``.

Boost unit
~~~~~~~~~~

The boost unit forms the base of each lane in stages 1 to 4 and the partial band in stages 5 to 9.
Stage 5 registers the sign of the lane's detail d4 and both cored magnitudes, stage 6 multiplies
the cored magnitude by the gain and adds the rounding term in carry-save form, and stages 7 to 9
resolve the product, add the base and saturate.

The sign also selects the gain, one stage ahead of the multiply. Beside the sign, stage 5 registers
negative_gain when split is 1 and d4 is negative, and gain otherwise. The multiply of stage 6 reads
that register in place of the gain copy, so the select does not lengthen stage 6. The select uses
the sign of d4, which stage 5 computes in any case, rather than that of cd. The two differ only
where coring takes cd to 0, and there both gains give gd = 0. The selected gain is a pipeline
register, frozen by the stall like the other registers of stage 5.

The unit keeps its own copy of gain, coring, negative_gain and split for its region. The copies
of negative_gain and split load with the copy of gain on parameter load, through the same clock
gate, and not on the stall. Release 1.5 adds no clock gate. Every register that it adds is on a
scan chain of its own clock domain, the shadow fields on the ``hclk`` chain and the pending,
active and regional copies and the selected gain on the ``clk`` chains.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Instances
     - Macro
     - Content
   * - ``u_ps_even``, ``u_ps_odd``
     - ``fakeram7_256x256``
     - pixel stack, decompose only
   * - ``u_ab_even``, ``u_ab_odd``
     - ``fakeram7_256x256``
     - coefficient stack, decompose only
   * - ``u_bd_even``, ``u_bd_odd``
     - ``fakeram_256x64``
     - band delay, decompose only
   * - ``u_rd_0``, ``u_rd_1``
     - ``fakeram7_256x32``
     - one reduced row each (decompose) or one coarse row each (reconstruct)

The stacks and the band delay hold one word for each column pair j of a row. Pair j is in the even
bank when j is even and in the odd bank otherwise, at address j >> 1. A reduced-row memory holds
word m of a reduced or coarse row at address m, for m in [0, W/4). Unused word bits are written
as 0. In the layouts below, "even" is column 2j and "odd" is column 2j + 1.

Pixel stack word
~~~~~~~~~~~~~~~~

After the write-back in step t the word holds rows t-4 to t of the pair (204 of 256 bits). Slot n
holds row t-n. The column sums cover the five rows of the word, at most 20,475 for p and
83,845,125 for p².

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - [24n+11 : 24n], n = 0 to 4
     - pixel of row t-n, even column
   * - [24n+23 : 24n+12], n = 0 to 4
     - pixel of row t-n, odd column
   * - [134:120]
     - column sum of p, even column (15 bits)
   * - [149:135]
     - column sum of p, odd column
   * - [176:150]
     - column sum of p², even column (27 bits)
   * - [203:177]
     - column sum of p², odd column
   * - [255:204]
     - 0

Coefficient stack word
~~~~~~~~~~~~~~~~~~~~~~

After the write-back in step t the word holds a12 and b16 of rows t-5 to t-2 (224 of 256 bits).
Slot n holds row t-2-n.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - [56n+11 : 56n], n = 0 to 3
     - a12 of row t-2-n, even column
   * - [56n+27 : 56n+12]
     - b16 of row t-2-n, even column
   * - [56n+39 : 56n+28]
     - a12 of row t-2-n, odd column
   * - [56n+55 : 56n+40]
     - b16 of row t-2-n, odd column
   * - [255:224]
     - 0

Band delay word
~~~~~~~~~~~~~~~

After the write-back in step t the word holds the partial bands of rows t-4 and t-5 (64 of 64
bits). The partial band of row t-6, which leaves in step t, is read before it is overwritten.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - [15:0]
     - Pb of row t-4, even column
   * - [31:16]
     - Pb of row t-4, odd column
   * - [47:32]
     - Pb of row t-5, even column
   * - [63:48]
     - Pb of row t-5, odd column

Reduced-row word
~~~~~~~~~~~~~~~~

Word m holds two reduced or coarse pixels (24 of 32 bits), or the pair sums of column pairs 2m
and 2m + 1 of an even base row (30 of 32 bits). The pixel layout equals that of a stream beat.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Bits
     - Pixels
     - Pair sums
   * - [11:0]
     - pixel 2m
     - [14:0] pair sum of pair 2m
   * - [27:16]
     - pixel 2m + 1
     - [30:16] pair sum of pair 2m + 1
   * - other bits
     - 0
     - 0

Access schedule
~~~~~~~~~~~~~~~

Consecutive column pairs alternate between the even and odd banks, so each bank sees one pair
every second cycle. That gives each single-port macro a read slot and a write-back slot. A word is
read in its read slot and written back an odd number of cycles later, in the bank's write-back
slot. Between rows the control issues a bank's first read only when it cannot fall on a
write-back of the previous row. Each stack word takes one read and one write-back a row step, and
each band delay word likewise.

A reduced-row memory takes at most one read and one write in any two cycles, because a word covers
two column pairs. In an even decompose step, each word of the older reduced row is read by the
expand and then overwritten with pair sums. In the odd step that follows, each of those words is
read back and overwritten with the new reduced pixels. The other memory is only read by the
expand. In an even reconstruct step, each word of the older coarse row is read by the expand and
then overwritten with the next coarse row, and in odd steps both memories are only read.

Each wrapper registers the request, write enable, address and write data next to the macro's
pins, and these registers are pipeline registers frozen by the stall. The macro's ``ce_in`` is the
registered request gated by the stall, and nothing else. A request presented in cycle n reaches
the macro in the first unstalled cycle after n, and its read data is valid two cycles after the
access. The macro's output is captured by a register outside the stall, enabled by the previous
cycle's read (``ce_in`` and not ``we_in``), so a stall that starts right after a read keeps the
data and a write-back cannot overwrite it. The simulations use the project's own behavioural
model of each macro, with the kit's ports, a plain overwrite and unknown read data after a cycle
without a read, because the kit's models OR the write data into the old word.

Stall
-----

Output backpressure and input starvation form one registered stall. Its next state is computed
from registered state only, with no port input (``tvalid``, ``tready``) in its cone.

- Each output holds its output register and a two-beat skid, three beats in all. The stall's next
  state is 1 when any output holds two or more beats.
- Each input has a two-entry buffer. The stall's next state is 1 when, in the next cycle, the
  control will take a beat from an input whose buffer may then be empty. An input counts as
  starved only in a cycle in which the control takes a beat from it, so flush steps, edge
  replication cycles and row steps without a coarse beat never stall on an empty input.

``m*_axis_tready`` feeds only the skid registers at the east edge, and the two skid beats cover
the cycle that the registered stall costs. In the cycle after it is set, the stall freezes every
pipeline register (through the enables of the clock-gate wrappers), every clock gate and every
SRAM ``ce_in``.

The stall register is one logical register, replicated into one copy for each of four floorplan
regions. The west region holds the inputs and the pixel box, the centre the solver, the south-east
the coefficient box and the boost, and the north-east the resample unit and the outputs. Every
copy has the same next-state logic and drives only its region. There is no multicycle path and no
other exception on it.

The stall endpoints are the clock-gate enables, the SRAM ``ce_in`` pins and the register enables
that the stall copies reach. They form the path group ``stall_endpoints`` in the timing reports,
and its worst setup slack at SS is recorded for every run in runs/.

Stall timing budget
~~~~~~~~~~~~~~~~~~~

The skid fixes the stall at one cycle, so pipelining cannot absorb it. Two single-cycle paths
carry it. The first runs from the occupancy registers (skid counts at the east edge, input buffer
counts at the west edge and the control's take flags) through the next-state logic to the four
copies, and can cross the block. The second runs from each copy through its fan-out tree to the
endpoints of its region.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - clock period
     - 889 ps
   * - setup uncertainty
     - 27 ps
   * - time left for each stall path
     - 862 ps
   * - nominal delay that fits under the 5% late derate on cells and nets
     - 821 ps

The 821 ps hold the launching register's clock-to-output, the logic and wires, and the
endpoint's setup. A clock-gate enable is checked at the gate's own clock pin, which the clock
reaches earlier than the registers behind the gate by the gated branch's insertion delay, so that
delay is also taken from the budget. At an SRAM the macro's setup carries a 10% derate, because
the kit's SRAM views are typical only.

Parameter swap
--------------

The shadow set is written on ``hclk``. A commit sends a swap request to the core, or holds it
until a core reset in progress ends. The request carries a copy of the shadow set, taken in the
cycle in which the request is sent, and the core captures that copy into its pending set when the
request arrives. The copy changes only when a request is sent and has no reset, so a fabric reset
that clears the shadow set while the request crosses leaves it alone. The shadow cannot change
while the swap is pending either, because the fabric refuses shadow writes then. At the next strip start the pending set becomes the active set and the
core acknowledges, which clears the swap-pending status. With no pending set, a new strip reuses
the active set of the previous strip.
The fields negative_gain and split belong to the shadow, pending and active sets like gain, and
are committed, captured, made active and copied to the regions with it.

The strip height tells the control which row is the last, since no beat marks the end of a strip.
The active set is copied into one register for each floorplan region before the first beat of a
strip enters the pipeline. That copy is the fan-out to both lanes and every stage, and needs no
timing exception, because no data of another strip is in flight when it changes.

Resets and crossings
--------------------

Each clock domain has its own active-low reset, and a reset of one domain leaves the other
running. The outcomes at the ports and registers, case by case, are given in doc/interface.rst.

Core reset
~~~~~~~~~~

``rst_n`` is asserted asynchronously. ``dbe_reset_sync`` asserts the internal core reset and
its copy for the fabric side at once, with or without a running ``clk``, and releases them through two stages and a counter, at the 34th rising ``clk`` edge counted from the
first edge that samples ``rst_n`` high. The core is therefore in reset for at least 32 ``clk``
cycles even after a short pulse, long enough for the fabric side to see it. With ``test_mode`` at
1 the internal core reset equals ``rst_n``, for scan. Every other ``clk`` register uses the
internal core reset synchronously, because ASAP7 has no scan flop with an asynchronous reset.
``s*_axis_tready`` and ``m*_axis_tvalid`` are gated by the internal core reset, so no stream port
accepts or offers a transfer from the moment ``rst_n`` falls.

A core reset ends any strip in flight without a done event and clears the core's pending and
active sets. After it no strip starts until a new set has been committed, and the inputs discard
beats until a TUSER beat.

Fabric reset
~~~~~~~~~~~~

``hresetn`` is released synchronously to ``hclk`` by the AHB protocol, so it is used directly as
the synchronous reset of the fabric domain, and a transfer in the first ``hclk`` cycle after its
release is taken. A fabric reset returns every register of the fabric domain to its reset value,
and the core finishes the strip in flight with its active set, keeps that set for later strips and
drops a pending set that is not yet active.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Signal
     - Direction
     - Synchronizer
   * - swap request
     - ``hclk`` to ``clk``
     - toggle, three stages
   * - swap acknowledge
     - ``clk`` to ``hclk``
     - toggle, three stages
   * - strip done
     - ``clk`` to ``hclk``
     - toggle, three stages
   * - busy
     - ``clk`` to ``hclk``
     - level, two stages
   * - core reset copy
     - ``clk`` to ``hclk``
     - level, two stages
   * - fabric reset copy
     - ``hclk`` to ``clk``
     - level, two stages

A toggle receiver compares the synchronized toggle with a reference flop that follows it every
cycle, and takes an event in the cycle in which they differ, unless its side sees either domain
in reset. A reset that changes a sending toggle reaches the receiver through two stages, ahead
of the toggle's three, so a reset never looks like a request, an acknowledge or a done. The
request's copy of the shadow set is qualified data, captured by the core only on a synchronized
request event. No other signal crosses. The copy of the core reset for the fabric side comes from
the release flop of ``dbe_reset_sync``, which ``rst_n`` clears at once, so STATUS.CORE_RESET rises
and commits are held even while ``clk`` is stopped.

Two events can still cross a fabric reset. A commit written in the last ``hclk`` cycle before
``hresetn`` falls can reach the core before the fabric reset copy does, because ``hresetn`` may
arrive late in its cycle. The core then captures the committed set, because the fabric reset
clears the shadow set but not the request's copy, and drops it when it sees the fabric reset,
unless a strip starts in between and uses it. An acknowledge or done event that the core
sends just before it sees the fabric reset reaches the fabric side up to five ``hclk`` cycles
after ``hresetn`` rises. The register block therefore takes no done event and holds any commit for
five cycles after its reset ends, so such an event changes no register. In the other direction the
core keeps its copy of the fabric reset four ``clk`` cycles past its release, because the reset of
the request toggle can reach the core's first stage up to one ``clk`` period after ``hresetn``
itself and would otherwise read as a swap request. The four cycles leave one ``clk`` edge to
spare, which covers the ``hclk`` insertion delay at the toggle up to one ``clk`` period, since
the crossing's bound is taken without clock latency.

Floorplan
---------

Outline and size
~~~~~~~~~~~~~~~~

The outline was derived once, at RTL freeze, and is fixed from then on. It is a rectangle 1.6 times
as wide as tall, sized so that the synthesized standard-cell area plus the macro area fill 53% of
the core less the keep-out. The keep-out covers 0.12 x 0.15 = 1.8% of the outline, and the
formula takes it as 1.8% of the core, so::

   A_core = (A_cells + A_macros) / (0.53 * 0.982) = 1.921 * (A_cells + A_macros)

with a margin of 2.16 um between die and core on every side, and the die height rounded to a
multiple of 2.16 um (eight rows and 45 M4 tracks). The synthesis at freeze gave A_cells of
7,688.9 um², which yields the frozen outline below. Later syntheses do not move it, and the
floorplan check reports the utilisation that results from them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - die
     - 259.2 x 162.0 um, 41,990.4 um²
   * - core
     - (2.16, 2.16) to (257.04, 159.84) um, 254.88 x 157.68 um
   * - A_cells at freeze
     - 7,688.9 um²

The macro area, from the kit's LEF sizes, is 13,279 um².

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 30

   * - Macro
     - Size (um)
     - Count
     - Area (um²)
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 4
     - 11,172.00
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2
     - 1,404.48
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 2
     - 702.24

This utilisation differs from sign-off's figure, which counts taps and does not subtract the
keep-out.

Keep-out
~~~~~~~~

The process and thermal monitor of the ISP needs a keep-out centred at 60% of the outline's width
and 45% of its height, spanning 12% of the width and 15% of the height. The outline is the die,
259.2 x 162.0 um, so the keep-out covers x from 139.968 to 171.072 um and y from 60.750 to
85.050 um (31.104 x 24.300 um). Its edges fall on the site grid (0.054 um) and on row boundaries,
so no rounding moves them.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Blockage
     - Rectangle (um)
     - Reason
   * - routing, M1 to M7
     - x 139.968 to 171.072, y 60.615 to 85.185
     - half a row beyond the south and north edges, so that the supply rails on those row
       boundaries lie wholly inside and are cut, not half inside
   * - placement, and rows cut
     - x 139.968 to 171.072, y 60.480 to 85.320
     - every row that the routing blockage touches

M8 and M9 may cross the keep-out. The floorplan check fails when the placement blockage or the
routing blockage on any of M1 to M7 does not contain the rectangle derived from the die, when a
row or an instance reaches into it, or when a supply shape below M8 does. Release 1.3 measured the
keep-out on the core instead and moved its south and north edges inward to the middle of a row,
which left 0.69 um on the east, 0.68 um on the south and 0.14 um on the north of the required
area open.

Macro placement
~~~~~~~~~~~~~~~

Data flows from west to east. Every macro pin lies on the macro's left edge on M4, so each pair
of banks faces across a channel, one mirrored (MY) and one not (R0). Macros are not rotated,
since their M4 pins and straps would then run across the preferred direction. Two 256x256 macros
are 168 um tall together, more than the core height while A_cells stays below about 10,200 um², so
the two pairs sit in opposite corners.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Instances
     - Place
     - Orientation
   * - ``u_ps_even``, ``u_ps_odd``
     - north-west corner, flush to the north edge, ``u_ps_even`` flush to the west edge, 14 um
       channel
     - MY, R0
   * - ``u_ab_even``, ``u_ab_odd``
     - south-east corner, flush to the south edge, ``u_ab_odd`` flush to the east edge, 14 um
       channel, ``u_ab_even`` at least one halo east of the keep-out
     - MY, R0
   * - ``u_bd_even``, ``u_bd_odd``, ``u_rd_0``, ``u_rd_1``
     - along the north edge, above and east of the keep-out, each pair across a 10 um channel
     - MY, R0 in each pair

The coefficient-stack pair fits east of the keep-out only while the width there holds both macros,
the channel and one halo::

   0.34 * W_core >= 2 * 33.25 + 14 + 2 = 82.5 um

That needs W_core of at least 242.6 um, which the utilisation rule gives for A_cells of about
5,870 um² or more. The floorplan script checks it at the first synthesis and at freeze. On a
smaller outline the pair straddles the keep-out at the south edge instead, with the
coefficient-box logic in the channel below it and the pins that face the keep-out routed down
through the halo.

Halos are 2 um on pin edges and none on macro backs, set by the floorplan script in place of the
platform's 10 um default, which would fill the channels where the box logic, the capture
registers and the hold buffers of the macro inputs sit.

Logic regions and pins
~~~~~~~~~~~~~~~~~~~~~~

The input buffers sit at the west edge below the pixel stack, with the pixel-box logic in and
below its channel. The solver fills the centre west of the keep-out. The coefficient-box and boost
logic sit in and above the coefficient-stack channel, and the resample logic and the output skids
sit in the north-east between the band-delay macros and the east edge. The registers and
crossings sit at the south edge near the AHB pins.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - stream inputs 0 and 1, with their ``tready`` outputs
   * - east
     - M4
     - stream outputs 0 and 1, with their ``tready`` inputs
   * - south
     - M5
     - AHB-Lite, ``irq_done``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``

No pin faces a macro's back.

Layers, power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7. M8 and M9 carry power. The grid has followpin rails on M1 and M2, straps
over the macros that reach their M4 supply pins, and a mesh on M8 and M9, which also carry the
block's supply pins.

Static IR drop is at most 2.5% of 0.63 V, 15.75 mV, on each rail at SS, with the workload's power
and the macro figures of 2.5 mW for each 256x256 and 1.0 mW for each smaller macro (14 mW in
all). The kit's macro Liberty carries a placeholder clock energy of about 3 mW a macro at this
clock, which sign-off would add to those figures. The power and IR analysis therefore reads a
copy of each macro view, made at build time, without its internal power. If sign-off cannot take
that copy, the larger sum stands and the run record says so.

As the integration assumption, the block is fed where the SoC grid lands on it. Its M9 supply
straps continue into the SoC grid at the south and north edges, so both ends of every M9 strap
are feed points, for VDD and for VSS alike. The M8 straps are not counted as feed points. The run
records in runs/ state the points that each IR run used.

Clocking and constraints
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Port
     - Functional period
     - Shift period
   * - core
     - ``clk``
     - 889 ps (1.125 GHz)
     - 10 ns
   * - fabric
     - ``hclk``
     - 4 ns, asynchronous to ``clk``
     - 10 ns

There are two modes, ``func`` and ``shift``. In ``func``, ``scan_en`` and ``test_mode`` are 0 by
case analysis, and in ``shift`` they are 1. Clock uncertainty is 27 ps for setup and 8 ps for hold
on both clocks in both modes. Timing is checked at the kit's SS, TT and FF corners with 5% OCV.
The targets are set at SS, and hold is also met at FF.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Ports
     - Clock
     - Delay outside the block (max)
   * - ``s*_axis_tdata``, ``s*_axis_tvalid``, ``s*_axis_tlast``, ``s*_axis_tuser`` (in)
     - ``clk``
     - 400 ps
   * - ``m*_axis_tready`` (in)
     - ``clk``
     - 445 ps
   * - ``m*_axis_tdata``, ``m*_axis_tvalid``, ``m*_axis_tlast``, ``m*_axis_tuser``,
       ``s*_axis_tready`` (out)
     - ``clk``
     - 356 ps
   * - AHB-Lite inputs and ``hresetn`` (in)
     - ``hclk``
     - 2.0 ns
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq_done`` (out)
     - ``hclk``
     - 2.0 ns

Minimum delays are 0. The delays count from the mean clock arrival at the block's registers.
As the integration assumption, every input is driven by a ``BUFx2_ASAP7_75t_L`` equivalent and
every output drives 3 fF. These are the values in the constraints.

The only timing exceptions are on the crossings and on ``rst_n``. Paths between ``clk`` and
``hclk`` end on a synchronizer's first stage or are the request's copy of the shadow set, held
still while its request crosses, so they keep a maximum delay of one core period without clock latency, and hold is not
checked on them. The asserting path of ``rst_n`` through the reset synchronizer to the
stream handshake gates keeps the same bound.

Scan, clock gating and threshold voltages
-----------------------------------------

Every flop except those of the reset and crossing synchronizers is replaced by a scan flop after
synthesis and stitched during placement into 8 chains, chains 0 to 6 on ``clk`` and chain 7 on
``hclk``. The chains of a domain are balanced in length, no chain mixes ``clk`` and ``hclk``, so
no lockup latch is needed, and no chain ends on a synchronizer's first stage. ``scan_out`` is tied
low in the RTL until the chains are stitched. Once the clock tree is built, each chain keeps its
flops and ends and is ordered so that the flops of one clock leaf follow each other, which keeps
the shift paths' skew, and their hold buffers, small. The chain order of the final database is
the one in the build's ``scan_chains.txt``.

Clock gates are instantiated in the RTL behind ``dbe_clock_gate``, and ``scan_en`` drives the
test enable (``SE``) of every one. In shift mode the constraints take ``SE`` as 0 at the gates
themselves, because the kit's gate view, with ``SE`` held at 1, passes only falling edges to the
timer and would leave every register behind a gate untimed. SLVT cells are at most 35% of all cells, LVT is unrestricted,
and flops and clock buffers are LVT.
