Interface of the rsd decoder
============================

This is what you see at the ports and registers of ``rsd``, the read-path
product-code decoder. It is written to verify from. The code, the buffer and
the internal timing are in the plan, which you only need for the budgets.

Every port except ``pclk``, ``presetn`` and the APB ports is synchronous to
``clk``. The APB ports are synchronous to ``pclk``. All transfers are sampled
on the rising edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - core clock, 75 MHz
   * - rst_n
     - in
     - 1
     - core reset, active low, asynchronous, held low at least two ``clk``
       cycles
   * - pclk
     - in
     - 1
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - presetn
     - in
     - 1
     - APB reset, active low, held low at least two ``pclk`` cycles
   * - in_data
     - in
     - 32
     - input word, stream byte ``4w`` on bits 7:0 up to ``4w+3`` on bits 31:24
   * - in_valid
     - in
     - 1
     - ``in_data``, ``in_first`` and ``in_sds`` are valid
   * - in_first
     - in
     - 1
     - the word is the first of a sub data set (SDS)
   * - in_sds
     - in
     - 8
     - number of the SDS, sampled with ``in_first`` and ignored otherwise
   * - in_ready
     - out
     - 1
     - the decoder takes the word in this cycle
   * - out_data
     - out
     - 32
     - corrected user data, byte ``k`` on bits ``8k+7:8k``
   * - out_valid
     - out
     - 1
     - ``out_data`` and the framing bits are valid
   * - out_first
     - out
     - 1
     - first word of an SDS
   * - out_last
     - out
     - 1
     - last word of an SDS; the status ports are valid with it
   * - out_ready
     - in
     - 1
     - the buffer manager takes the word in this cycle
   * - sts_sds
     - out
     - 8
     - ``in_sds`` of the SDS
   * - sts_fail
     - out
     - 1
     - the SDS is not fully corrected
   * - sts_erasure_mode
     - out
     - 1
     - columns were decoded in erasure-only mode
   * - sts_failed_rows
     - out
     - 6
     - number of failed rows ``F``, 0 to 32
   * - sts_failed_columns
     - out
     - 8
     - number of failed columns, 0 to 148 (0 when ``F`` is above 8)
   * - sts_corrected_rows
     - out
     - 6
     - rows in which the row decoder changed at least one byte
   * - sts_corrected_columns
     - out
     - 8
     - columns in which the column decoder changed at least one byte
   * - rr_req
     - out
     - 1
     - reread request
   * - rr_sds
     - out
     - 8
     - SDS number of the request, stable while ``rr_req`` is high
   * - rr_ack
     - in
     - 1
     - reread acknowledge
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - APB3 control
   * - apb_paddr
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - apb_pwdata
     - in
     - 32
     - write data
   * - apb_prdata
     - out
     - 32
     - read data, valid with ``apb_pready`` in a read
   * - apb_pready
     - out
     - 1
     - the access ends in this cycle
   * - apb_pslverr
     - out
     - 1
     - the access ends with an error, valid with ``apb_pready``
   * - scan_en
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     - test mode, 0 in functional mode
   * - scan_in
     - in
     - 9
     - scan chain inputs, 0 to 7 on ``clk`` and 8 on ``pclk``
   * - scan_out
     - out
     - 9
     - scan chain outputs, low in the RTL

``scan_en`` and ``test_mode`` must be low in functional mode. Nothing in this
document holds when either is high.

Input stream
------------

A word is taken in every cycle in which ``in_valid`` and ``in_ready`` are both
high. ``in_ready`` never depends on the inputs of the same cycle. An SDS is
1,280 words, the first with ``in_first`` high. Words 0 to 319 carry row group
0, words 320 to 639 group 1, and so on. Within group ``g``, byte ``k`` of word
``w`` is row ``8g + 4(w mod 2) + k`` at column ``w div 2``.

``in_ready`` is low while the core is in reset and for the stretched reset
that follows it (see Resets). A first word that arrives while no buffer region
or no reread entry is free for a new SDS is taken and held. A first word
that cuts off an SDS is also held, for the cycle in which that SDS is
dropped and then as long as the rule above requires. ``in_ready`` then
stays low, and it rises within 24 cycles after both are free. A region is
free once its SDS has been output in full, or has been dropped and every SDS
before it has left its region. At all other times ``in_ready`` is high. Under
sustained input of whole SDSs with ``out_ready`` high no first word is held,
so the decoder takes four bytes in every cycle.

Framing:

* A word with ``in_first`` high while an SDS is being filled ends that SDS
  early. The truncated SDS is dropped: it is never output, has no status and
  requests no reread. The word starts a new SDS. The event counts in
  ``FRAMING_ERRORS``.
* A word with ``in_first`` low where a first word is expected is discarded and
  counts in ``FRAMING_ERRORS``, one count for each word. After a core reset,
  words are discarded without a count until the first word with ``in_first``
  high.

Output stream
-------------

Each SDS is output as 888 words, in column-major order: column ``c`` from 0 to
147, then word ``q`` from 0 to 5, where byte ``k`` of word ``q`` is row
``4q + k``. A word is transferred in each cycle in which ``out_valid`` and
``out_ready`` are both high. Once high, ``out_valid`` stays high until the
word is transferred. While ``out_valid`` is high and ``out_ready`` low,
``out_data``, ``out_first``, ``out_last`` and the status ports stay unchanged.
``out_first`` is high on word 0 and ``out_last`` on word 887 of each SDS. SDSs
are output in input order, each in full, except after a core reset.

The status ports are valid in the cycles in which ``out_valid`` and
``out_last`` are both high. At other times their value has no meaning.

The first word of an SDS is transferred within 2,000 cycles of the transfer of
its last input word, provided that ``out_ready`` has been high in every cycle
since the SDS's first input word. The worst figure of a run is printed by the
testbench as ``first_byte_latency_cycles``.

Decoding outcome
----------------

The outcome of each SDS is exactly that of the reference model. ``F`` is the
number of rows, of all 32, whose row decoding failed. Columns 0 to 147 are
column-decoded. Columns 148 to 159 are never output.

.. list-table::
   :header-rows: 1

   * - ``F``
     - Columns
     - ``sts_erasure_mode``
     - ``sts_fail``
   * - 0 to 4
     - errors and erasures
     - 0
     - some column failed
   * - 5 to 8
     - erasures only
     - 1
     - some column failed
   * - 9 to 32
     - not decoded
     - 0
     - 1

A row that fails is left as received. A column that fails is left as it was
after row decoding. The failure rules are in the plan (Decoding). A failed
SDS is still output. A reread is requested for exactly the SDSs with
``sts_fail`` set that started with ``REREAD_ENABLE`` at 1.

Reread handshake
----------------

``rr_req`` and ``rr_ack`` form a four-phase handshake on ``clk``. ``rr_req``
rises with ``rr_sds`` set and stays high, with ``rr_sds`` unchanged, until the
first cycle in which ``rr_ack`` is high. It falls in the next cycle. A new
request rises only after ``rr_ack`` has been sampled low. Requests are made in
SDS order, once for each SDS that needs a reread (see Decoding outcome), no
earlier than the last column of that SDS has been decoded. A request rises at
most 16 cycles after the later of the transfer of its SDS's last output word
and the end of the previous handshake.

The decoder keeps four reread entries. An entry is taken when the first word
of an SDS starts it and is freed when the SDS's decoding ends without
failure, when the SDS is dropped, or when its reread is acknowledged. With no
free entry the next first word is held (see Input stream). The input
therefore stalls, and no request is lost, when the format controller holds
``rr_ack`` low for longer than about two SDSs.

APB registers
-------------

The APB port is APB3 with wait states, because every register lives in the
core domain. An access takes about 10 ``pclk`` cycles, and never more than 30.
``apb_pslverr`` is set at an address not in the table, and in the cases that
Resets gives for a core reset.
A write to a read-only register is ignored without error.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x52534401
     - block identifier and revision
   * - 0x004
     - CONTROL
     - RW
     - 0x00000001
     - bit 0 ``REREAD_ENABLE``; other bits read 0
   * - 0x008
     - COUNTER_CLEAR
     - WO
     - --
     - a write of any value clears every counter in the same core cycle;
       reads 0
   * - 0x00C
     - LAST_STATUS
     - RO
     - 0
     - status of the last SDS output, see below
   * - 0x010
     - SDS_COUNT
     - RO
     - 0
     - SDSs output in full
   * - 0x014
     - FAILED_SDS_COUNT
     - RO
     - 0
     - of those, with ``sts_fail``
   * - 0x018
     - CORRECTED_ROW_COUNT
     - RO
     - 0
     - sum of ``sts_corrected_rows``
   * - 0x01C
     - FAILED_ROW_COUNT
     - RO
     - 0
     - sum of ``sts_failed_rows``
   * - 0x020
     - CORRECTED_COLUMN_COUNT
     - RO
     - 0
     - sum of ``sts_corrected_columns``
   * - 0x024
     - FAILED_COLUMN_COUNT
     - RO
     - 0
     - sum of ``sts_failed_columns``
   * - 0x028
     - REREAD_COUNT
     - RO
     - 0
     - reread requests raised
   * - 0x02C
     - FRAMING_ERRORS
     - RO
     - 0
     - framing events, see Input stream
   * - 0x030
     - MIXED_LIMIT_COUNT
     - RO
     - 0
     - mixed-limit columns of one SDS in the ECO revision, see ECO revision;
       reads 0 in the base

``LAST_STATUS`` holds ``sts_sds`` in bits 7:0, ``sts_fail`` in bit 8,
``sts_erasure_mode`` in bit 9, ``sts_failed_rows`` in bits 21:16 and
``sts_failed_columns`` in bits 31:24. Other bits read 0.

The counters are 32 bits wide and wrap. The SDS counters and their sums count
when the last word of an SDS is transferred at the output. ``REREAD_COUNT``
counts when ``rr_req`` rises. An SDS that starts with ``REREAD_ENABLE`` at 0
frees its reread entry when its decoding ends, even when it fails. The bit is
sampled when the SDS starts, which for a held first word is when the hold
ends.

Where requests meet
-------------------

* A counter clear and a count in the same cycle: the clear wins, and the
  count is lost.
* A read of a counter returns its value before or after a count in the same
  cycle; the order is free.
* Fill writes and patches on one memory word: they never meet, because a
  region is filled, row-corrected and column-corrected in turn (plan, Buffer).
* A patch and a drain read of one word: the drain reads a column only after
  every patch to it has been written, so it always sees the corrected byte.
* An APB access and a core reset: see Resets.
* A reread request and a core reset: see Resets.

Resets
------

Core reset (``rst_n`` low) alone:

* The core's internal reset is synchronized to ``clk`` and stretched to at
  least 16 cycles after ``rst_n`` rises. It takes effect within 4 ``clk``
  cycles after ``rst_n`` falls and ends at most 21 ``clk`` cycles after
  ``rst_n`` rises.
* Every SDS in the decoder is dropped without output or status, every region
  and reread entry is freed, and pending rereads are discarded. ``in_ready``,
  ``out_valid`` and ``rr_req`` are low until the internal reset ends.
  An SDS cut off in mid-output is recognised by the receiver because the next
  word it sees has ``out_first`` set.
* ``CONTROL`` and the counters return to their reset values.
* After the reset, ``rr_req`` stays low until ``rr_ack`` has been sampled low.
* An APB access that is waiting for the core when the internal reset takes
  effect, or that starts after that while ``rst_n`` is still low, ends with
  ``apb_pslverr`` set and has no effect. An access that starts during the
  stretch, after ``rst_n`` rises, either ends with ``apb_pslverr`` set and no
  effect, or waits and completes after the stretch. Either may happen.
* A word offered in the first cycle after the stretched reset is taken if it
  has ``in_first`` set.

APB reset (``presetn`` low) alone:

* The bridge's internal reset takes effect within 4 ``pclk`` cycles after
  ``presetn`` falls and is stretched to at least 8 ``pclk`` cycles after
  ``presetn`` rises. ``apb_pready`` is low from the time it takes effect until
  it ends. A request that the core had already taken completes in the core
  exactly once, with the address and data of that access.
* After the stretch the bridge starts no request until it has seen the core's
  acknowledge low, so an access in the first cycle after the reset completes
  with its own data.
* Decoding continues and nothing in the core changes.

ECO revision
------------

The decoder ships in two revisions, the base and the ECO revision. Everything
above holds for both, except the erasure-only threshold, the mixed-mode limit
and the content of ``MIXED_LIMIT_COUNT``, which this section gives for the ECO
revision. The ports, the register map and ``ID`` are the same in both, so you
cannot tell the revisions apart from the register map.

In the ECO revision, erasure-only decoding starts at three failed rows:

.. list-table::
   :header-rows: 1

   * - ``F``
     - Columns
     - ``sts_erasure_mode``
     - ``sts_fail``
   * - 0 to 2
     - errors and erasures
     - 0
     - some column failed
   * - 3 to 8
     - erasures only
     - 1
     - some column failed
   * - 9 to 32
     - not decoded
     - 0
     - 1

A column decoded with errors and erasures also fails when ``2e + F`` is above
6, where ``e`` is the number of errors that the decoder finds in it besides
the ``F`` erasures (``2L - F`` above 6 in the terms of the plan, Decoding).
Such a column passes every rule of the base and would be corrected there. It
is called a mixed-limit column. With ``F`` at 0 to 2 it has ``2e + F`` of 7 or
8 (``e`` = 4 at ``F`` = 0, ``e`` = 3 at ``F`` = 1 and 2). A column that
already fails a rule of the base fails in the same way in the ECO revision and
is not a mixed-limit column.

A mixed-limit column is a failed column in every respect:

* Its bytes are output as they were after row decoding.
* It counts in ``sts_failed_columns`` and ``FAILED_COLUMN_COUNT``, and not in
  ``sts_corrected_columns``.
* ``sts_fail`` is set for its SDS, which is then treated as any other failed
  SDS, reread included (see Decoding outcome).

``MIXED_LIMIT_COUNT`` holds the number of mixed-limit columns in one SDS:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 7:0
     - mixed-limit columns of the last SDS whose column decoding has ended,
       0 to 148
   * - 31:8
     - 0

The register is loaded once for each SDS, when its column decoding ends. This
is always before the last word of that SDS is output. An SDS with ``F`` of 3
or more loads 0, and a dropped SDS leaves the register unchanged. While the
columns of an SDS are being decoded, the register holds the count of the SDS
before it, so you never read a partial count. The count saturates at 255.
Because an SDS has 148 decoded columns, it never exceeds 148, and the
saturation is never reached.

Column decoding ends in SDS order, and an SDS's column decoding cannot end
before its last input word is taken. So after the last word of an SDS is
output, you read that SDS's count until the last input word of the next SDS
that is not dropped is taken. With the input idle, you read the count of the
last SDS output, which is the SDS that ``LAST_STATUS`` shows. Under sustained
input the register can already hold the count of a later SDS.

The core reset sets the register to 0. ``COUNTER_CLEAR`` and the APB reset
leave it unchanged. A read in the cycle in which the register is loaded
returns the count before or after the load, and the order is free.
