Tegu-NCG interface
==================

The nested-column gather engine (NCG) turns row-ID range requests into row-ordered nested records for up to eight columns. Each column is held by one slice as a page of at most 255 rows. A request names a row range and a set of columns, and every active column answers with one stream of 128-bit beats. The row assembler merges the streams into 512-bit output beats of four lanes. This document gives what is seen at the ports and registers of the top ``ncg`` and of the slice ``ncg_slice``, with the outcome wherever requests can meet on one slice or resource.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``clk``
     - Core clock, 1.0 GHz in mode ``func`` and 100 MHz in mode ``shift``. Every port but the register port is timed on it.
   * - ``reg_clk``
     - Register-port clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - Core reset, active low, asynchronous to both clocks.
   * - ``reg_rst_n``
     - Register-port reset, active low, asynchronous to both clocks.

Both edges of each reset are synchronized into every clock that uses it by two flip-flops that sample the reset as data. No register has an asynchronous reset, and a port mask and the logic behind it enter and leave reset at the same clock edge. The clock must run while a reset is asserted. ``reg_clk`` may stop while no register transfer is open and neither reset is asserted. ``rst_n`` must stay low for at least four ``clk`` cycles and four ``reg_clk`` cycles (40 ns), and ``reg_rst_n`` for at least four ``reg_clk`` cycles. A shorter pulse may be missed.

Core reset timing
~~~~~~~~~~~~~~~~~

Number the rising edges of ``clk`` from edge 0, the first edge at which the synchronizer samples ``rst_n`` high. The release passes the two synchronizer stages, a root register and one register per band, so every ``clk`` register leaves reset at edge K = 4:

* ``req_ready`` and ``page_ready`` can be high from the cycle after edge 3.
* A request or page beat sampled at edge 4 or later is taken.
* An ``out_credit`` pulse sampled at edge 3 or earlier is ignored, and one sampled at edge 4 or later counts.

Assertion takes the same path. If ``rst_n`` is first sampled low at edge A, the logic is in reset from edge A + 4. Transfers sampled at edges A to A + 3 complete as usual, and their later effects are then discarded by the reset.

A synchronizer can capture a rising ``rst_n`` one edge late. A receiver that counts from the first ``clk`` edge after ``rst_n`` rises (edge 1 of its own count) therefore sees the ports live from its edge 5 or 6, and it must send its first ``out_credit`` pulse at its edge 6 or later. Simulation has no metastability, so the testbench sees the early case exactly.

What a reset does
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - Drops the requests in the queue and in the slices, the loads in progress and every beat not yet sent. Every page becomes invalid (the memories keep their contents, which are never read again before a new load). The output credit count returns to 0. REQUESTS, BEATS, ERRORS and COLUMN_ENABLE return to their reset values. ``reg_ack`` is held low. A register transfer that is still open when the reset ends is performed then, again if the core had performed it at edges A to A + 3. One acknowledged before ``reg_ack`` falls was performed before the reset, which undoes a COLUMN_ENABLE write. The feed-through keeps running.
   * - ``reg_rst_n`` alone
     - Drops an open register handshake (``reg_ack`` low). A write that the core has already performed stands. The ``clk`` domain runs on.
   * - Both
     - The union of the two.

After a core reset, page steering accepts page beats and discards them, without setting ``stat_error``, until a beat with ``page_region`` 0 (a descriptor) is presented. That beat starts a load, even where it follows a malformed beat of a load that the reset interrupted. A well-formed load that the reset interrupted therefore never makes a page valid.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``req_valid``
     - in
     - 1
     - clk
     - south
     - A request is offered.
   * - ``req_data``
     - in
     - 48
     - clk
     - south
     - The request (below).
   * - ``req_ready``
     - out
     - 1
     - clk
     - south
     - The queue takes a request. Registered.
   * - ``page_valid``
     - in
     - 1
     - clk
     - west
     - A page beat is offered.
   * - ``page_slice``
     - in
     - 3
     - clk
     - west
     - Target slice. Taken from a load's first beat and held until ``page_last``.
   * - ``page_region``
     - in
     - 3
     - clk
     - west
     - Memory region of the beat.
   * - ``page_addr``
     - in
     - 8
     - clk
     - west
     - Beat address inside the region.
   * - ``page_data``
     - in
     - 256
     - clk
     - west
     - Beat data.
   * - ``page_last``
     - in
     - 1
     - clk
     - west
     - Last beat of a load.
   * - ``page_ready``
     - out
     - 1
     - clk
     - west
     - A skid entry is free. Registered.
   * - ``out_valid``
     - out
     - 1
     - clk
     - north
     - An output beat, sent only against a credit.
   * - ``out_data``
     - out
     - 512
     - clk
     - north
     - Four lanes of 128 bits, lane i at ``out_data[128*i +: 128]``.
   * - ``out_lane``
     - out
     - 64
     - clk
     - north
     - Lane sideband, lane i at ``out_lane[16*i +: 16]``.
   * - ``out_tag``
     - out
     - 8
     - clk
     - north
     - Tag of the request that the beat belongs to.
   * - ``out_credit``
     - in
     - 1
     - clk
     - north
     - One pulse for each slot that the receiver grants.
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - south
     - Four-phase request.
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - south
     - 1 for a write. Held while ``reg_req`` is high.
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - south
     - Word address. Held while ``reg_req`` is high.
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - south
     - Write data. Held while ``reg_req`` is high.
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - south
     - Four-phase acknowledge.
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - south
     - Read data, stable while ``reg_ack`` is high after a read.
   * - ``ft_in_data``, ``ft_in_ctrl``
     - in
     - 512, 16
     - clk
     - west
     - Feed-through bus of the neighbouring engine.
   * - ``ft_out_data``, ``ft_out_ctrl``
     - out
     - 512, 16
     - clk
     - east
     - The same bus, exactly three ``clk`` cycles later.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - south
     - Scan shift enable and scan mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - N
     -
     - south
     - Scan chains (N in the specification's test section).

``clk``, ``rst_n``, ``reg_clk`` and ``reg_rst_n`` enter on the south edge.

Request link
~~~~~~~~~~~~

A request is taken in the cycle in which ``req_valid`` and ``req_ready`` are both high. The queue holds four requests.

.. list-table::
   :header-rows: 1

   * - Bits of ``req_data``
     - Field
   * - [19:0]
     - ``first_row``, the row ID of the first row
   * - [31:20]
     - ``row_count``
   * - [39:32]
     - ``column_mask``, bit c for column c
   * - [47:40]
     - ``tag``, returned with every output beat of the request

The active columns of a request are ``column_mask`` AND the COLUMN_ENABLE register, taken when the request is accepted, and none when ``row_count`` is 0. Requests leave in the order in which they were accepted.

Page-load link
~~~~~~~~~~~~~~

A beat is taken in the cycle in which ``page_valid`` and ``page_ready`` are both high. A load is a run of beats to one slice that begins with a descriptor beat and ends with ``page_last``. A load holds exactly one descriptor beat, its first. The beats of one load are not interleaved with another load's, and ``page_valid`` may be low between them. ``page_ready`` never depends on the same cycle's inputs.

Output link
~~~~~~~~~~~

The engine holds a count of output credits, which is 0 after a core reset. Each ``out_credit`` pulse adds one, and each output beat (``out_valid`` high for one cycle) uses one. The receiver must grant no more than 32 slots.

Feed-through
~~~~~~~~~~~~

``ft_out_data`` and ``ft_out_ctrl`` are ``ft_in_data`` and ``ft_in_ctrl`` after exactly three ``clk`` register stages, in functional mode and through either reset. The stages have no reset and no clock gate. Their flops are scan flops like every other, so during scan shift the bus carries chain data instead.

Page format
-----------

A page holds at most 255 rows, 2,048 level entries and 8,192 value bytes, and at most 255 elements at each nesting level, leaves included, because ``first_child`` has 8 bits. It lives in six memories of its slice.

.. list-table::
   :header-rows: 1

   * - ``page_region``
     - Memory
     - A beat at address a writes
     - Addresses
     - Slice cycles per beat
   * - 0
     - descriptor register
     - the descriptor (a is ignored)
     - any
     - 1
   * - 1, 2, 3
     - offsets of level 0, 1, 2 (256 x 32 each)
     - words 8a to 8a + 7, word i from ``page_data[32*i +: 32]``
     - 0 to 31
     - 8
   * - 4
     - level entries (256 x 64)
     - words 4a to 4a + 3, word i from ``page_data[64*i +: 64]``
     - 0 to 63
     - 4
   * - 5
     - values (two banks of 256 x 128)
     - value lines 2a (``page_data[127:0]``) and 2a + 1 (``page_data[255:128]``)
     - 0 to 255
     - 1
   * - 6, 7
     - none
     - nothing (the beat is dropped)
     -
     - 1

Value byte b lies in line b >> 4 at byte b % 16, and byte j of a line is bits [8j+7:8j]. Line L is row L >> 1 of bank L % 2. Level entry e lies in word e >> 3 at bits [8(e % 8)+7 : 8(e % 8)].

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - [19:0]
     - ``first_row``, the row ID of the page's row 0
   * - [27:20]
     - ``row_count``, 0 to 255
   * - [29:28]
     - ``depth`` D, 0 for a flat column and 1 to 3 for nested lists
   * - [33:30], [37:34], [41:38]
     - ``list_def`` of levels 0, 1 and 2
   * - [45:42]
     - ``leaf_def``
   * - [48:46]
     - width code w. A value has 1 << w bytes (w = 0 to 4).
   * - [79:60], [99:80], [119:100]
     - ``base`` of the running offsets of levels 0, 1 and 2
   * - other bits
     - zero

.. list-table:: Level entry (8 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - definition level ``def``
   * - [5:4]
     - repetition level ``rep``
   * - [7:6]
     - zero

.. list-table:: Offset word (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - ``first_child``, the index of the element's first child in the next level's memory
   * - [18:8]
     - ``first_entry``, the index of its first level entry
   * - [31:19]
     - ``first_value_byte``, the index of its first value byte

Meaning of the levels
~~~~~~~~~~~~~~~~~~~~~

The levels follow the usual repetition and definition encoding of nested columns. For an entry with levels ``rep`` and ``def``, and for each level L below the depth D:

* The entry starts an element of a level-L list when ``rep`` <= L + 1 and ``def`` >= ``list_def[L]``. This is the start bit s[L].
* The entry holds a value when ``def`` >= ``leaf_def`` (the valid bit).
* The entry starts a row when ``rep`` is 0.

A well-formed page holds the following. Word r of the level-0 memory (r = 0 to ``row_count``) describes row r: ``first_child`` counts the s[0] bits of the rows before it, ``first_entry`` is the index of its first entry and ``first_value_byte`` counts the value bytes of the rows before it. Word ``row_count`` therefore gives the end of the last row, with ``first_entry`` taken modulo 2,048 and ``first_value_byte`` modulo 8,192. Row 0's first entry can be any index, and entry indices wrap from 2,047 to 0. Word j of the level-1 memory describes the j-th element of the level-0 lists in the same way, with ``first_child`` counting s[1] bits, and level 2 follows from level 1 alike. Each level memory has one word past its last element. A flat column uses only the level-0 memory, with ``first_child`` 0. The values of the valid entries lie packed in entry order from byte 0, each in 1 << w bytes, least significant byte first.

Load outcomes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A descriptor beat is written
     - The page becomes invalid until the load ends.
   * - The beat with ``page_last`` is written, and the load began with a descriptor
     - The page becomes valid.
   * - A load begins with a beat of another region
     - The page stays invalid and ``stat_error`` is set.
   * - A beat of region 6 or 7, or an address past the region's range
     - The beat is dropped and ``stat_error`` is set.
   * - A descriptor with a width code above 4
     - The page stays invalid and ``stat_error`` is set.
   * - A beat that arrives outside a load that began with a descriptor
     - The beat is dropped, the page becomes invalid and ``stat_error`` is set.

A malformed beat ends its load: the load's remaining beats, descriptor beats among them, are dropped, and its last beat does not make the page valid. A core reset within the load before such a descriptor beat is the exception (What a reset does). A dropped beat still returns its credit. A descriptor beat that is not dropped sets ``stat_error`` when its width code is above 4 and clears it otherwise, and a core reset clears it. ``stat_page_valid`` rises in the cycle of the ``load_credit`` pulse of the load's last beat.

Output streams
--------------

Every output lane and every slice beat carries a 16-bit sideband.

.. list-table:: Lane sideband
   :header-rows: 1

   * - Bits
     - Field
   * - [2:0]
     - column (slice index)
   * - [4:3]
     - kind: 0 header, 1 level, 2 value
   * - [9:5]
     - byte count: 16 for header and level beats, 1 to 16 for value beats
   * - [10]
     - row end
   * - [11]
     - request end
   * - [12]
     - error (header beats only)
   * - [13]
     - filled
   * - [15:14]
     - zero

For each request, every active column sends one stream: a header beat, then its level and value beats, with request end set on the last beat.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [19:0]
     - ``first_row`` of the request
   * - [31:20]
     - ``row_count`` of the request
   * - [33:32]
     - depth of the page (0 when the page is not valid)
   * - [53:34], [73:54], [93:74]
     - start of the running offsets of levels 0, 1 and 2
   * - [101:94]
     - tag
   * - [102]
     - error
   * - [115:103]
     - first value byte
   * - [126:116]
     - first entry
   * - [127]
     - zero

A column is in error when its page is invalid or the request's rows are not all in the page: ``first_row`` below the page's ``first_row``, or ``first_row + row_count`` above the page's ``first_row + row_count`` (21-bit sums). Its stream is then the header beat alone, with error and request end set and the offsets, first value byte and first entry zero.

Otherwise, with r0 = ``first_row`` minus the page's ``first_row`` and rend = r0 + ``row_count``:

* The first entry is ``first_entry`` of level-0 word r0, and the entry count is ``first_entry`` of word rend minus the first entry, modulo 2,048, where 0 stands for 2,048. (Every row has at least one entry, and a request of zero rows never reaches a slice, so a count of 0 can only mean a full page.)
* The first value byte is ``first_value_byte`` of level-0 word r0.
* The walk gives c0 = ``first_child`` of level-0 word r0, c1 = ``first_child`` of level-1 word c0 and c2 = ``first_child`` of level-2 word c1. The running offset of level L starts at ``base[L]`` + cL (20 bits, wrapping) for L < D, and is 0 for the other levels.

Level beats
~~~~~~~~~~~

One level beat follows for each level-memory word that holds an entry of the request, in order. Entries outside the request are masked.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [19:0], [39:20], [59:40]
     - running offset of levels 0, 1 and 2 before the word's first entry in the request (0 for L >= D)
   * - [67:60], [75:68], [83:76]
     - start bits s[0], s[1] and s[2], bit j for entry j of the word (zero outside the entry mask and for levels at or above the depth)
   * - [91:84]
     - valid bits (zero outside the entry mask)
   * - [99:92]
     - row-start bits (zero outside the entry mask)
   * - [107:100]
     - entry mask (entries in the request)
   * - [118:108]
     - index of the word's entry 0
   * - [127:119]
     - zero

After each word, the running offset of level L grows by the number of its s[L] bits in the request. Row end is set on a level beat whose word holds the last entry of a row: an entry of the request whose next entry has ``rep`` 0, or the request's last entry.

Value beats
~~~~~~~~~~~

The request's values are the B bytes from its first value byte, where B sums 1 << w over its valid entries. Value beat j carries bytes 16j to 16j + 15 of them, byte i at bits [8i+7:8i], with zero past byte B and a byte count of min(16, B - 16j). After the level beat of word k come the value beats that the word completes, floor(Bk / 16) - floor(Bk-1 / 16) of them, where Bk counts the request's value bytes up to the end of word k. After the last word, one more beat carries the remainder when B is not a multiple of 16. Value and header beats never set row end.

Output beats
~~~~~~~~~~~~

Requests leave in acceptance order. Within a request, group k is the k-th beat of every active column whose stream is longer than k, in ascending column order. Group k leaves as ceil(n / 4) output beats for its n beats, lanes 0 to 3 filled in order, so four active columns fill every beat and eight fill two. Unused lanes are zero, sideband included. Groups leave in order of k, and every output beat of the request carries its tag on ``out_tag``. The last output beat of a group has empty lanes when n is not a multiple of four.

A request with a ``row_count`` of 0 or no active column sends no slice command. It leaves as one output beat whose lanes are all empty and whose lane-0 sideband has only request end set.

Ordering of loads and requests
------------------------------

A request is accepted in the cycle in which the request link takes it. A load is first presented in the cycle in which its first beat is on the page link with ``page_valid`` high, whether or not ``page_ready`` is high. A load whose first beat is on the link before edge 4 of Core reset timing counts as first presented at edge 4.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A load is first presented before a request is accepted, and the request has the load's slice active
     - The request waits in the queue until the load's last beat is written or dropped, and sees the page as the load leaves it.
   * - A load is first presented in the cycle in which a request is accepted, or later
     - The request is the older. The load waits until the request has finished reading the slice, and the request sees the old page.
   * - A request is accepted while load L1 is in progress on one of its columns, and load L2 to another of its columns is first presented later
     - The request waits for L1 only, and L2 waits for the request. Neither waits for the other, so the link and the queue do not hang.
   * - A request and a load on different slices
     - The order is free. Neither waits for the other.
   * - A request to a column without a valid page, or with rows outside the page
     - The column sends a header beat with error set, and the other columns are unaffected.
   * - Output credits at zero
     - Beats wait in the slices' FIFOs, then the slices stall. Requests and loads are still accepted while the queue and the skid register have room.

The dispatcher records at acceptance which active columns have a load in progress, and the request waits only for those loads. A load to slice s waits in the skid register until every request ordered before it with column s active has announced its request-end beat from slice s, which that slice sends only after its last memory read for the request. Since a load waits only for older requests and a request waits only for older loads, no cycle of waits can form.

Latency
-------

A request without contention (below) sees a fixed latency, set by the depth of its columns. Latency is counted in rising edges of ``clk``. At the top it runs from edge 0, at which ``req_valid`` and ``req_ready`` are sampled high, to the first edge at which ``out_valid`` is sampled high with a beat of the request. At a slice it runs from edge 0, at which the slice samples ``cmd_valid`` high, to the first edge at which ``beat_avail`` is sampled high for the command, which announces its header beat.

.. list-table:: Latency without contention, in clk cycles
   :header-rows: 1

   * - Column
     - Slice
     - Top
     - Top, output credit by edge
   * - Header alone with error set (page invalid or rows outside the page)
     - 7
     - 17
     - 10
   * - Depth 0
     - 9
     - 19
     - 12
   * - Depth 1
     - 9
     - 19
     - 12
   * - Depth 2
     - 10
     - 20
     - 13
   * - Depth 3
     - 12
     - 22
     - 15
   * - None (a request that sends no slice command)
     -
     - 10
     - 3

The first output beat of a request carries group 0, which holds the header beats of its lowest four active columns, and it leaves only when all four have been announced. The top's latency is therefore the largest figure among those four columns, and its credit edge is seven edges earlier. A fifth or later active column does not change either. A request with columns 1 (depth 1), 4 (in error) and 6 (depth 3) takes 22 cycles, and one with columns 0 to 3 at depth 0 and column 7 at depth 3 takes 19. The figures derive from the pipeline in the Tegu-NCG specification, section Latency, and the top's testbench checks them on every request that it can see to be without contention.

Contention
~~~~~~~~~~

A request is without contention when it meets all of the following:

* Every earlier request has sent its last output beat at edge 0 or before. The request queue, the command credits, the slices and the row assembler then hold nothing ahead of it.
* The receiver has granted an output credit that the engine holds at the credit edge given in the table, where a pulse sampled at that edge counts. With no earlier request left, any credit held at edge 0 is in time.
* No load to an active column is in progress at edge 0. At the ports this is taken as: every load to an active column that was first presented before edge 0 had its last beat taken by the page link, and every request accepted before that load had sent its last output beat, at least 64 cycles before edge 0. A load's last beat is written within about 40 cycles of both, since the skid register's and the load buffer's two entries each hold a beat for at most eight cycles.
* No core reset is asserted between edge 0 and the first output beat.

At a slice, a command is without contention when the slice has announced the request-end beat of every earlier command at edge 0 or before, its output FIFO holds fewer than eight beats not yet pulled at edge 0, every load credit has returned by edge 0 (so that no load beat is still being written), and no load beat is sampled until the header is announced. The top meets these for every request that is without contention.

Each kind of contention delays the request as follows. Where the command is delayed, the slice's figure counts from the edge at which the slice samples it, and the first output beat follows seven edges after the last header of group 0 is announced.

.. list-table::
   :header-rows: 1

   * - Contention
     - Outcome
   * - An earlier request in the request queue
     - The dispatcher sends requests to the slices in acceptance order, at most one per cycle, so the request is sent after the earlier one.
   * - No command credit for an active slice
     - The request waits in the queue until the slice returns a credit, which it does when its range mapper takes a command. The slice samples the new command three cycles after the top samples the ``cmd_credit`` pulse.
   * - Earlier commands in an active slice
     - The range mapper walks one command at a time and only with one of its two job slots free, and the copier sends one stream at a time. The header is announced one cycle after the earlier command's request-end beat at the earliest, and only while the output FIFO has room.
   * - An earlier request in the row assembler
     - The assembler builds one request at a time. It takes the next one beside its last pull decision for the earlier one, so the first output beat comes one cycle after the earlier request's last beat at the earliest.
   * - No output credit by the edge in the table
     - If the credit that the first beat uses is sampled at a later edge X, the first beat is sampled at edge X + 7.
   * - A load in progress on an active column
     - The request waits in the queue for the load's last beat (Ordering of loads and requests). The slice samples the command four cycles after the top samples the ``load_credit`` pulse of that beat, and the slice's figure counts from there.

The following cost the request nothing: a load to a column that is not active, a load to an active column first presented at edge 0 or later (it waits for the request), a stalled page link, later requests, register accesses and the feed-through.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` held stable, waits for ``reg_ack``, takes ``reg_rdata`` after a read, drops ``reg_req``, and waits for ``reg_ack`` to fall before the next transfer. Each handshake performs exactly one access, except across a core reset (What a reset does). The access is made in the ``clk`` domain, at the first ``clk`` edge at which the synchronized request is high and not yet acknowledged and the core is out of reset. A read loads the read-data holding register, and a write leaves it unchanged. ``reg_rdata`` comes from that register, which changes only while ``reg_ack`` is low. ``reg_ack`` falls two to three ``reg_clk`` edges after either reset is asserted. A ``reg_req`` held high through ``reg_rst_n`` is acknowledged after the release, and its access is made once.

REQUESTS and BEATS count the output beat of a request that sends no slice command. ERRORS counts header lanes, so one output beat can add up to four. The STATUS bits are sampled one ``clk`` cycle before the access, and bits 24 and 25 cover the request queue only. Bit 25 is set while the queue holds four requests, so that ``req_ready`` is low for want of room. A core reset empties the queue.

The table gives revision 2 of the register map. Revision 1 differs in two places only: ID reads 0x4E434701, and STATUS bit 25 reads 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x4E434702
     - Block identifier, revision 2
   * - 0x01
     - STATUS
     - RO
     -
     - [7:0] page valid, [15:8] busy, [23:16] ``stat_error``, one bit per slice; [24] request queue empty; [25] request queue full
   * - 0x02
     - REQUESTS
     - RO
     - 0
     - Requests whose last output beat has been sent, wrapping
   * - 0x03
     - BEATS
     - RO
     - 0
     - Output beats sent, wrapping
   * - 0x04
     - ERRORS
     - RO
     - 0
     - Header beats sent with error set, wrapping
   * - 0x05
     - COLUMN_ENABLE
     - RW
     - 0x000000FF
     - [7:0] columns that requests may use
   * - 0x06
     - CLEAR
     - WO
     -
     - Writing 1 to bit 0 clears REQUESTS, BEATS and ERRORS. Reads as 0.

Other addresses read as 0 and ignore writes. Bits not listed read as 0.

Slice ports
-----------

Every slice port is registered inside the slice, and every port is on ``clk``. ``rst_n`` of the slice is synchronous and comes from the top's reset tree.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``load_valid``, ``load_region``, ``load_addr``, ``load_data``, ``load_last``
     - in
     - 1, 3, 8, 256, 1
     - west
     - One page beat, sent only against a load credit
   * - ``load_credit``
     - out
     - 1
     - west
     - One pulse for each load buffer entry freed, after all words of its beat are written. The top holds two credits after reset.
   * - ``cmd_valid``, ``cmd_first_row``, ``cmd_row_count``, ``cmd_tag``
     - in
     - 1, 20, 12, 8
     - south
     - One command, sent only against a command credit. ``cmd_row_count`` is never 0.
   * - ``cmd_credit``
     - out
     - 1
     - south
     - One pulse for each command entry freed. The top holds two credits after reset.
   * - ``beat_avail``, ``beat_avail_end``
     - out
     - 1, 2
     - north
     - One pulse for each beat that enters the output FIFO, with its row end ([0]) and request end ([1])
   * - ``beat_pull``
     - in
     - 1
     - north
     - Pulls the oldest beat. Only announced beats are pulled.
   * - ``beat_data``, ``beat_info``
     - out
     - 128, 16
     - north
     - The pulled beat and its sideband (column 0, filled 1), valid in the second cycle after the pull
   * - ``stat_busy``, ``stat_page_valid``, ``stat_error``
     - out
     - 1 each
     - south
     - A command in progress or a beat in the FIFO; page valid; malformed load seen
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, S, S
     - south
     - Scan

The output FIFO holds eight beats. A slice finishes its commands in order.
