Detail boost engine interface
=============================

The engine moves pixels over two AXI4-Stream inputs and two AXI4-Stream outputs on the core clock
``clk``, and is controlled over an AHB-Lite slave with a done interrupt on the fabric clock
``hclk``. Software writes a parameter set and commits it, a source sends a strip that starts with
a TUSER beat, and the engine sets its done flag, which drives the interrupt when enabled, once the
strip's last output beat has been transferred. The arithmetic, the row schedule and the internal
structure are specified in doc/spec.rst.

Ports
-----

The top module is ``dbe`` with the parameter ``LANES`` (default 2).

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 10 53

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``s0_axis_tdata``
     - 32
     - in
     - ``clk``
     - input 0 beat, one column pair
   * - ``s0_axis_tvalid``
     - 1
     - in
     - ``clk``
     - input 0 beat valid
   * - ``s0_axis_tready``
     - 1
     - out
     - ``clk``
     - input 0 ready
   * - ``s0_axis_tlast``
     - 1
     - in
     - ``clk``
     - input 0 end of row, not used
   * - ``s0_axis_tuser``
     - 1
     - in
     - ``clk``
     - input 0 first beat of a strip
   * - ``s1_axis_tdata``, ``s1_axis_tvalid``, ``s1_axis_tready``, ``s1_axis_tlast``,
       ``s1_axis_tuser``
     - as input 0
     - as input 0
     - ``clk``
     - input 1, as input 0
   * - ``m0_axis_tdata``
     - 32
     - out
     - ``clk``
     - output 0 beat, one column pair
   * - ``m0_axis_tvalid``
     - 1
     - out
     - ``clk``
     - output 0 beat valid
   * - ``m0_axis_tready``
     - 1
     - in
     - ``clk``
     - output 0 ready
   * - ``m0_axis_tlast``
     - 1
     - out
     - ``clk``
     - output 0 last beat of a row
   * - ``m0_axis_tuser``
     - 1
     - out
     - ``clk``
     - output 0 first beat of a strip
   * - ``m1_axis_tdata``, ``m1_axis_tvalid``, ``m1_axis_tready``, ``m1_axis_tlast``,
       ``m1_axis_tuser``
     - as output 0
     - as output 0
     - ``clk``
     - output 1, as output 0
   * - ``hsel``
     - 1
     - in
     - ``hclk``
     - slave select
   * - ``haddr``
     - 12
     - in
     - ``hclk``
     - byte address within the block
   * - ``htrans``
     - 2
     - in
     - ``hclk``
     - transfer type
   * - ``hwrite``
     - 1
     - in
     - ``hclk``
     - 1 for a write
   * - ``hsize``
     - 3
     - in
     - ``hclk``
     - transfer size, only word (2) is accepted
   * - ``hwdata``
     - 32
     - in
     - ``hclk``
     - write data
   * - ``hready``
     - 1
     - in
     - ``hclk``
     - bus ready, a transfer is sampled only while it is 1
   * - ``hrdata``
     - 32
     - out
     - ``hclk``
     - read data, 0 outside the data phase of a read
   * - ``hreadyout``
     - 1
     - out
     - ``hclk``
     - slave ready
   * - ``hresp``
     - 1
     - out
     - ``hclk``
     - 1 for ERROR
   * - ``irq_done``
     - 1
     - out
     - ``hclk``
     - done interrupt, level, active high
   * - ``clk``
     - 1
     - in
     -
     - core clock
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low, asserted asynchronously
   * - ``hclk``
     - 1
     - in
     -
     - fabric clock, asynchronous to ``clk``
   * - ``hresetn``
     - 1
     - in
     - ``hclk``
     - fabric reset, active low, synchronous
   * - ``scan_en``
     - 1
     - in
     - ``clk``, ``hclk``
     - scan shift enable and clock-gate test enable, 0 in functional use
   * - ``test_mode``
     - 1
     - in
     -
     - 1 bypasses the core reset synchronizer for scan, 0 in functional use
   * - ``scan_in``
     - 8
     - in
     - ``clk``, ``hclk``
     - scan chain inputs (bits 0 to 6 on ``clk``, bit 7 on ``hclk``)
   * - ``scan_out``
     - 8
     - out
     - ``clk``, ``hclk``
     - scan chain outputs, tied low in the RTL

Streams
-------

Beat format
~~~~~~~~~~~

A beat carries one column pair, the even column in bits [15:0] and the odd column in bits
[31:16]. A pixel is 12-bit unsigned in the low bits of its half. A band value is 13-bit two's
complement, sign-extended to 16 bits. On the outputs, the upper 4 bits of a pixel half are 0 and
the upper 3 bits of a band half repeat its sign. On the inputs, the engine reads bits [11:0] of a
pixel half and bits [12:0] of a band half, and ignores the other bits.

Each output follows the AXI4-Stream rules. Once ``tvalid`` is high it stays high, with stable
data, until the beat is transferred. The one exception is a core reset, which drops ``tvalid``
at once. ``m*_axis_tlast`` is 1 on the last beat of each row and ``m*_axis_tuser`` is 1 on the first
beat of each strip (row 0, beat 0). Input ``tlast`` is not used, because rows are counted from
the active WIDTH and HEIGHT.

.. list-table:: Beats of one strip
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Pass
     - Input 0
     - Input 1
     - Output 0
     - Output 1
   * - decompose
     - R rows of W/2 beats, pixels
     - not read, ``tready`` 0
     - R rows of W/2 beats, bands
     - R/2 rows of W/4 beats, pixels
   * - reconstruct
     - R rows of W/2 beats, bands
     - R/2 rows of W/4 beats, pixels
     - R rows of W/2 beats, pixels
     - none, ``tvalid`` stays 0

Strip protocol
~~~~~~~~~~~~~~

An input is idle from at most seven ``clk`` cycles after a strip ends until the next strip
starts. Before that it either holds ``tready`` at 0 or follows the idle rules. An idle input
accepts and discards every beat without TUSER, with ``tready`` 1 in every cycle in which it holds
no TUSER beat. A beat with TUSER is held at the head of the input, and no beat behind it is
discarded. The input drops ``tready`` once it holds such a beat. Whether it takes one more beat
into its buffer first is free.

A strip starts within seven ``clk`` cycles once all of the following hold:

- A parameter set is available, either a pending set or an active set that an earlier strip has
  used since the last core reset.
- The previous strip has ended (its last output beat has been transferred).
- Input 0 holds a TUSER beat (decompose), or both inputs hold a TUSER beat (reconstruct). The
  mode is that of the set that the strip will use.

At the start, a pending set becomes the active set and the swap is acknowledged. Without a
pending set, the previous active set is used again. The held TUSER beat is the first beat of the
strip. Inside a strip the engine takes beats as its row schedule needs them, and the TUSER bit of
a beat is ignored.

A strip ends when its last output beat has been transferred on output 0, and on output 1 in
decompose. The engine then sends the strip-done event to the fabric side, which sets DONE and
increments STRIP_COUNT.

The engine stalls as a whole. When the sink of either output holds off, the whole pipeline stops
as soon as that output holds two beats, and no new beat reaches either output. A decompose sink
must therefore drain output 0 and output 1 at the same time, and a reconstruct source must feed
input 1 (one coarse row for every two band rows) while it feeds input 0. The relative order of
transfers on the two outputs, and on the two inputs within those needs, is free.

An input can have delivered all its beats of a strip before the strip ends, as input 0 does
during the flush rows of a decompose. Until it is idle, such an input either holds ``tready``
at 0 or follows the idle rules. Which of the two is free, and the data outcome is the same.

Registers
---------

The registers are 32-bit words on the AHB-Lite slave. Every transfer has zero wait states.
``haddr[1:0]`` are ignored. The unmapped offsets are 0x01C and 0x03C to 0xFFC. A read of an
unmapped offset returns 0, and a write to it or to a read-only register is ignored, both with an
OKAY response. Bits not listed read 0 and are ignored on a write. The shadow registers hold the
set that the next commit sends, stored within the limits given below, and a read returns that
stored value, not the active set of the strip in flight.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 18 16 54

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - block identifier
   * - 0x004
     - CONTROL
     - WO
     - commit of the shadow set
   * - 0x008
     - STATUS
     - RO
     - swap, strip and core reset state
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - done flag
   * - 0x010
     - IRQ_ENABLE
     - RW
     - done interrupt enable
   * - 0x014
     - STRIP_COUNT
     - RO
     - strips done since the fabric reset
   * - 0x018
     - REVISION
     - RO
     - release of the block
   * - 0x020
     - MODE
     - RW, shadow
     - pass of the next set
   * - 0x024
     - WIDTH
     - RW, shadow
     - row width W of the next set
   * - 0x028
     - HEIGHT
     - RW, shadow
     - strip height R of the next set
   * - 0x02C
     - EPS
     - RW, shadow
     - eps of the next set
   * - 0x030
     - GAIN
     - RW, shadow
     - detail gain of the next set
   * - 0x034
     - CORING
     - RW, shadow
     - coring threshold of the next set
   * - 0x038
     - NEG_GAIN
     - RW, shadow
     - negative detail gain and its enable of the next set

ID (0x000)
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 16 46

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [31:0]
     - ID
     - RO
     - 0x44424531
     - constant

CONTROL (0x004)
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 16 46

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [0]
     - COMMIT
     - WO
     - 0
     - a write of 1 commits the shadow set and sets SWAP_PENDING, a write of 0 does nothing,
       reads return 0

STATUS (0x008)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 16 46

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [0]
     - SWAP_PENDING
     - RO
     - 0
     - a commit has not yet been taken into a strip
   * - [1]
     - BUSY
     - RO
     - follows the core
     - a strip has started and not ended, 0 while CORE_RESET is 1
   * - [2]
     - CORE_RESET
     - RO
     - follows the core
     - the core is in reset

IRQ_STATUS (0x00C)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 16 46

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [0]
     - DONE
     - RW1C
     - 0
     - set by each strip-done event, cleared by a write of 1

IRQ_ENABLE (0x010)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 16 46

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [0]
     - DONE_ENABLE
     - RW
     - 0
     - ``irq_done`` equals DONE AND DONE_ENABLE in every ``hclk`` cycle, from a register of its
       own, so it has no glitch

STRIP_COUNT (0x014)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 16 46

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [15:0]
     - STRIP_COUNT
     - RO
     - 0
     - strip-done events taken since the fabric reset, wraps from 65,535 to 0

REVISION (0x018)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 16 46

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [15:0]
     - REVISION
     - RO
     - 0x0105
     - constant, release 1.5, major number in [15:8] and minor number in [7:0]

REVISION and NEG_GAIN were added in release 1.5. Release 1.4 reads 0 at 0x018 and at 0x038 and
ignores a write there, so software identifies the release by REVISION. Software reads REVISION
before it uses NEG_GAIN or SPLIT, and uses them only when REVISION reads release 1.5. NEG_GAIN
cannot tell the releases apart, because it reads its reset value only until software writes it.

MODE (0x020)
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 16 46

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [0]
     - MODE
     - RW
     - 0
     - 0 for decompose, 1 for reconstruct

WIDTH (0x024)
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 16 46

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [10:0]
     - WIDTH
     - RW
     - 1024
     - ``hwdata[10:0]`` clamped to 16 to 1,024 with bits [1:0] cleared

HEIGHT (0x028)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 16 46

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [12:0]
     - HEIGHT
     - RW
     - 16
     - ``hwdata[12:0]`` raised to at least 4 with bit 0 cleared

EPS (0x02C)
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 16 46

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [19:0]
     - EPS
     - RW
     - 1
     - ``hwdata[19:0]``, a value of 0 is stored as 1

GAIN (0x030)
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 16 46

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [11:0]
     - GAIN
     - RW
     - 256
     - unsigned 4.8

CORING (0x034)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 16 46

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [11:0]
     - CORING
     - RW
     - 0
     - unsigned 10.2, quarter pixels

NEG_GAIN (0x038)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 16 46

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [11:0]
     - NEG_GAIN
     - RW
     - 256
     - unsigned 4.8, gain of negative cored detail while SPLIT is 1
   * - [16]
     - SPLIT
     - RW
     - 0
     - 1 gains negative cored detail by NEG_GAIN, 0 gains all detail by GAIN

NEG_GAIN and SPLIT are shadow fields like GAIN. They are committed with the rest of the shadow
set, taken into the pending set and made active at a strip start, and a write while SWAP_PENDING
is 1 gets the ERROR response. With SPLIT at 0 the value of NEG_GAIN has no effect, and every
strip is computed as in release 1.4. The arithmetic is given in doc/spec.rst.

Bus behaviour
-------------

A transfer is sampled at the end of its address phase when ``hsel``, ``hready`` and ``htrans[1]``
are 1 (NONSEQ or SEQ). A write takes effect at the end of its data phase, and a read returns the
register value during its data phase, so every access sees the effect of the transfers before it.

The ERROR response is given to a transfer whose ``hsize`` is not 2 (word), and to any write to a
shadow register or to CONTROL while SWAP_PENDING is 1 in the write's data phase. It takes two
cycles, the first with ``hreadyout`` 0 and ``hresp`` 1, and the second with ``hreadyout`` 1 and
``hresp`` 1. The transfer has no effect. ``hreadyout`` is 1 in every other cycle, reset included.

A commit is written as 1 to CONTROL bit 0. SWAP_PENDING is set at the end of that write's data
phase. When STATUS.CORE_RESET is 1 in that data phase, or the data phase falls in the first five
``hclk`` cycles after ``hresetn`` rises, the request is held in the fabric domain and sent in the
first cycle in which neither holds. The request reaches the core within two ``hclk`` cycles of
the end of the cycle in which it is sent. The request carries a copy of the shadow set taken
when it is sent, which a fabric reset leaves alone. The core captures that copy when the request
arrives and acknowledges when the set becomes active at a strip start, which clears SWAP_PENDING.

Events from the core reach the registers through the synchronizers of doc/spec.rst. CORE_RESET
follows the core within three ``hclk`` cycles. BUSY rises within three ``hclk`` cycles of a
strip's start and falls within three of the transfer of its last output beat. DONE, STRIP_COUNT
and the clearing of SWAP_PENDING follow the strip end or start within five. BUSY falls about two
``hclk`` cycles before DONE rises, so software waits for DONE rather than for BUSY.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - shadow write while SWAP_PENDING is 1, a write right behind the commit included, to
       NEG_GAIN as to any other shadow register
     - ERROR, the shadow set keeps its value
   * - write to REVISION, with SWAP_PENDING 0 or 1
     - OKAY, no effect, SWAP_PENDING and the shadow set keep their values
   * - commit while SWAP_PENDING is 1, a commit right behind another included
     - ERROR, no effect, the first commit stands
   * - write of 0 to CONTROL while SWAP_PENDING is 0
     - OKAY, no effect
   * - shadow write during a strip, no swap pending
     - OKAY, the strip in flight is not affected
   * - commit during a strip
     - the strip in flight keeps its active set, the new set becomes active at the next strip
       start, and SWAP_PENDING stays 1 until then
   * - commit of a new SPLIT or NEG_GAIN during a strip
     - every row of the strip in flight, including its beats still in the pipeline, uses the
       active SPLIT and NEG_GAIN. The first strip that starts after the swap uses the new values
       in every row
   * - commit whose request reaches the core as a strip starts with the previous active set
     - the order is free. The strip uses either set, and SWAP_PENDING clears at the start of the
       strip that takes the new one. GAIN, CORING, NEG_GAIN and SPLIT of a strip always come
       from one set
   * - swap acknowledge during the data phase of a commit
     - ERROR with no effect, because SWAP_PENDING is 1 when the response starts, in either cycle
       of the response. The next commit is taken
   * - swap acknowledge and a read of STATUS in one cycle
     - the read returns SWAP_PENDING 1, the value before the acknowledge
   * - commit while CORE_RESET is 1
     - SWAP_PENDING is 1, the request is sent when CORE_RESET falls, and the first strip after
       the core reset uses the set
   * - core reset while a sent swap is pending, including a commit written after ``rst_n``
       falls but before CORE_RESET reads 1
     - the core drops the set, and SWAP_PENDING clears in the cycle after CORE_RESET reads 1, so
       software commits again after the core reset
   * - core reset during a strip
     - the strip ends at once without a done event, ``m*_axis_tvalid`` and ``s*_axis_tready``
       fall with ``rst_n`` (a beat on offer is withdrawn and the rest of the strip's output is
       lost), and after the reset the inputs discard the rest of the strip up to the next TUSER
       beat
   * - core reset while an input holds a TUSER beat
     - the beat is dropped, and after the reset the input discards the rest of that strip up to
       the next TUSER beat
   * - core reset a few ``clk`` cycles after the last output beat of a strip
     - the strip has ended, but its done event can be lost on the way to the fabric side. DONE and
       STRIP_COUNT then both keep their values, so software waits for DONE before it resets the
       core
   * - strip start after a core reset
     - none until a set has been committed after the reset, even if a TUSER beat is held. Until
       then the active set's mode is decompose and both outputs keep ``tvalid`` low
   * - core reset while DONE is 1
     - DONE, ``irq_done``, STRIP_COUNT, DONE_ENABLE and the shadow set keep their values
   * - core reset after a strip with SPLIT at 1
     - the shadow NEG_GAIN and SPLIT keep their values. No NEG_GAIN or SPLIT of the core's
       pending or active set from before the reset reaches a strip, and the first strip after
       the reset uses those of the set committed after it
   * - shadow write or read while CORE_RESET is 1
     - taken normally
   * - core reset during an AHB transfer
     - the transfer completes normally
   * - fabric reset during an AHB transfer
     - the transfer has no effect, and every register takes its reset value
   * - fabric reset, then commit without a write to NEG_GAIN
     - NEG_GAIN and SPLIT have their reset values in the committed set, so the strips that use
       it are computed as in release 1.4
   * - fabric reset during a strip
     - the strip runs to its end with its active set, NEG_GAIN and SPLIT included, which later
       strips may use again, a pending set not yet active is dropped, and a done event that
       reaches the fabric side while ``hresetn`` is 0 is lost
   * - TUSER beat while ``hresetn`` is 0
     - a strip starts with the core's active set if there is one, and its done event is taken or
       lost as for any other strip that ends after ``hresetn`` rises
   * - commit in the last ``hclk`` cycle before ``hresetn`` falls
     - the set is dropped, unless a strip starts before the core sees the fabric reset and
       uses it. Such a strip uses the committed set, not the shadow set's reset values
   * - fabric reset of any length, an acknowledge or done event in flight from before it
     - at the first five ``hclk`` edges that sample ``hresetn`` high the fabric side takes no done
       event and holds a commit, so an event that the core sent before it saw the fabric reset
       changes no register. A commit written then reads SWAP_PENDING 1 from the end of its data
       phase and is sent in the first cycle after the five, or when CORE_RESET falls if that is
       later
   * - last output beat of a strip transferred within two ``hclk`` periods after ``hresetn``
       rises at the port
     - the strip may end without a done event. A strip whose last output beat is transferred more
       than two ``hclk`` periods after ``hresetn`` rises at the port always sets DONE and counts in
       STRIP_COUNT
   * - TUSER beat on an idle input
     - held at the head of the input until a strip starts with it
   * - beat without TUSER on an idle input
     - accepted and discarded
   * - TUSER beat inside a strip
     - taken as data, the flag is ignored
   * - beat on input 1 during a decompose strip
     - waits at the port, since ``s1_axis_tready`` is 0 until input 1 is idle after the strip
       ends
   * - reconstruct set available but only one input holds a TUSER beat
     - no strip starts, and the other input keeps discarding beats without TUSER
   * - stall in any cycle, one that meets a stack read-modify-write, a strip start or a strip end
       included
     - the output beats, with their TLAST and TUSER, are those of an unstalled run, and only their
       timing changes
   * - strip-done event and a write of 1 to DONE in one cycle
     - DONE stays 1
   * - strip-done event and a read of IRQ_STATUS or STRIP_COUNT in one cycle
     - the read returns the value before the event
   * - first ``hclk`` cycle after ``hresetn`` rises
     - a transfer whose address phase falls in it is taken normally
   * - read of REVISION while CORE_RESET is 1 or in the first ``hclk`` cycle after ``hresetn``
       rises
     - the constant value, since no reset changes REVISION
   * - first ``hclk`` cycle after CORE_RESET falls
     - a commit in it, or one held during the reset, is sent at once, unless it falls in the
       first five cycles after ``hresetn`` rises
   * - first ``clk`` cycle after the internal core reset ends
     - ``s*_axis_tready`` is 1, and a beat transferred then follows the idle rules
   * - write, then read of one register
     - the read returns the stored value of the write
   * - read, then write of one register
     - the read returns the value before the write
   * - two writes to one register
     - the second value stays
   * - shadow write, then commit
     - the committed set holds the written value
   * - write to NEG_GAIN alone, then commit
     - the committed set holds the new NEG_GAIN and SPLIT and the stored value of every other
       shadow register
   * - writes to several shadow registers before a commit
     - the order is free

Testbench figures
-----------------

The testbench runs once for each ``+test=NAME`` plusarg. The workload run (``+test=workload``)
moves full-width strips (W = 1,024) through both passes, with sources always valid and sinks
always ready, and prints these lines.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Line
     - N
   * - ``FIGURE decompose_row_cycles N``
     - the largest number of ``clk`` cycles between consecutive TLAST beats on output 0 within a
       decompose strip
   * - ``FIGURE reconstruct_row_cycles N``
     - the same within a reconstruct strip
   * - ``FIGURE decompose_strip_overhead_cycles N``
     - the ``clk`` cycles from the transfer of the first input beat of the run's first decompose
       strip, which starts in an idle engine, to the transfer of its last output 0 beat, less R
       times ``decompose_row_cycles``

Sign-off records each as the figure ``bench_NAME``, and holds the two row figures to the row
budget of doc/spec.rst. A run prints ``BENCH PASS`` as its last line when every check of the run
passed, and never otherwise.

The row budget test (``+test=row_budget``) runs each strip of the workload case alone, with
sources always valid and sinks always ready and no strip after it. Its flush rows therefore find
both inputs empty. The largest number of ``clk`` cycles between consecutive TLAST beats on
output 0 of each strip, flush rows included, must meet the row budget. The test prints this
number for each strip and no ``FIGURE`` line.

The testbench cannot see ``LANES``. It takes the design's value from the plusarg ``+lanes=N``
(default 2) and holds rows to the budget of that width, 528 cycles at 2 and 1,040 at 1.
