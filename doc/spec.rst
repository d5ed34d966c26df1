Specification
=============

The tracker ``trk`` is one of the two CXL.mem request trackers of a Type 3
memory-expander controller, one for each x8 port of the bifurcated x16 link.
It takes M2S messages from the link layer, keeps up to ``ENTRIES`` lines in
flight, issues reads and writes to the DRAM controller and returns S2M
responses against link credits. It also turns back-invalidate requests from
the device's coherence directory into S2M BISnp messages and retires them on
M2S BIRsp. At one message accepted and one 64-byte line returned per cycle it
carries 51.2 GB/s each way at 800 MHz.

The block is one flat level in ASAP7 of about 50,000 cells and 18 SRAM macros.
The sign-off level and the top module are both ``trk``. It is delivered in two
revisions from one netlist: ``base``, and ``reduced``, which cedes a strip
along the south edge to the neighbouring RAS engine (see Reduced revision).

What is seen at the ports and registers, with every ready rule, latency and
ordering outcome, is specified in *Interface*. This document gives the design
behind it.

Sizing
------

``ENTRIES`` (N) is the number of lines that can be at the media at once. The
table and the CAM have ``ROWS`` = N + P rows, with P = 8 for the cycles that
an entry spends in the pipelines and for the row that the ready rule keeps
spare. A row is held as follows, with L the media latency between the
``mc_req`` and ``mc_rsp`` handshakes.

=================================================  ==========
span                                               cycles
=================================================  ==========
allocation to the ``mc_req`` handshake             3
``mc_req`` handshake to ``mc_rsp`` handshake       L
``mc_rsp`` handshake to the retiring cycle         3
retiring cycle to the next allocation of the row   1
=================================================  ==========

The span after the completion is the same whether the DRS or the NDR is the
last response, because both are selected by bypass at intake. By Little's
law, one message a cycle keeps L + 7 rows busy, and the ready rule holds one
more, so a fixed latency up to N - 1 keeps the full rate, with one row left
over at L = N - 1. A latency that varies makes the rows in use vary about
their mean, and every cycle in which they reach the ready threshold loses a
message that the ingress never makes up. The rate of 990 per 1,000 holds for
a latency spread uniformly by up to 8 cycles either way about a mean up to
N - 4, and by up to 32 cycles either way about a mean up to N - 8 (run
rate-1, at N = 64 and 120). It is missed for a mean of N - 3 to N - 1 once
the latency spreads, so requirement 1's rate is not met over the whole range
of mean latency below N. A spread of N - 10 to N + 6 gives 976 DRS lines
and 975 accepted messages per 1,000 cycles at N = 64, and 984 and 982 at
N = 120.

The 128-word metadata SRAM bounds N + P, which limits N to 64 to 120. Any
other value stops elaboration of ``trk``, because a generate block then
holds a replication of zero outside a concatenation, which SystemVerilog
does not allow. The check needs no system task, so it also stops synthesis.

N was set by the first synthesis to the legal value whose cell count is
nearest the planned 50,000. With N = 96 the design synthesized to 71,770
cells and with N = 64 to 56,150, so N is 64 and ``ROWS`` is 72. Because N
cannot go lower, the block stays about 12% above the planned cell count. The
floorplan below is sized from the netlist at N = 64.

Units
-----

============  ===============  ===============================================
unit          module           function
============  ===============  ===============================================
ingress       ``trk_ingress``  Req and RwD input registers and header skids,
                               arrival-order arbitration, decode, write-buffer
                               slot allocation and write
CAM           ``trk_cam``      ``ROWS`` line addresses (Addr[51:6], 46 bits)
                               in flops, one request and one snoop lookup per
                               cycle
table         ``trk_table``    entry allocation, entry state, same-line wait
                               chains, metadata SRAM
media         ``trk_media``    issue queue, write-buffer read, DRAM controller
                               request queue, completion intake, read-return
                               write
response      ``trk_resp``     DRS selection and data, NDR queue, S2M credits
snoop         ``trk_snoop``    directory port, 16-slot snoop table, hold on
                               in-flight writes, BISnp issue, BIRsp retire,
                               read hold
registers     ``trk_regs``     register port on ``reg_clk``, control and
                               status registers, crossings to the core
============  ===============  ===============================================

SRAMs, clock gates and synchronizers sit behind wrappers (``trk_sram_64x64``,
``trk_sram_128x64``, ``trk_clock_gate``, ``trk_sync``, ``trk_reset_sync``).
The kit's ``fakeregfile`` simulation models do not match the ports of the
macros' views, so the project keeps its own simulation models of both macros.

Pipeline
--------

Cycle 0 is the cycle of the input handshake, at whose end the message is
captured in the edge register.

=====  =========================================  ==============================
cycle  request to media                           read data to DRS
=====  =========================================  ==============================
0      handshake, message captured in the west    handshake, completion captured
       input register (one each for Req and RwD)  in the east input register
1      write-buffer slot taken and RwD data       liveness check, read-return
       written, arbitration, decode, CAM lookup,  slot taken and written,
       allocation, chaining                       metadata read
2      launch, metadata written                   header decoded, DRS and NDR
                                                  selected by bypass when none
                                                  waits, read-return read
                                                  address
3      issue selection, CAM row address read,     read-return data and header
       write-buffer read address                  into the west output register
4      write-buffer data into the east output     ``s2m_drs_valid`` at the port
       queue
5      ``mc_req_valid`` at the port
=====  =========================================  ==============================

The NDR header is decoded in cycle 2 like the DRS header. When no other NDR
waits and an NDR credit is free, the NDR is selected by bypass in that cycle
and ``s2m_ndr_valid`` is high in cycle 3. Otherwise it is stored with the
entry and selected later by round robin over the pending NDRs, in cycle 3 at
the earliest. The bypass runs from the metadata SRAM output through one 2:1
multiplexer into the NDR output registers, and through one gate into the NDR
selection, the NDR output clock-gate enable and the two retire valids. The
DRS bypass already has paths of that depth from the same SRAM output, so the
NDR bypass adds no deeper path. Without the bypass, every entry whose NDR is
its last response would hold its row one cycle longer.

Entries without a media access (MemInv, MemInvNT, MemClnEvct, BIConflict)
are launched to a local bitmap when they reach the head of their line. They
use the completion intake in a cycle in which the east input register is
empty, so that their metadata is read in the same way, and then follow the
NDR path. Issue, local completion and NDR selection among different lines
are round robin over the rows.

An entry allocated with no live entry on its line is launched in cycle 2,
not in its allocation cycle, from a registered flag decoded with the
metadata write address. The flag is set from the OR of the lookup hits over
all rows, so that OR drives one flop instead of the launch bit of every row
and the issue selection behind them. Launched in cycle 1, that path missed
setup by 262.9 ps at placement in the reduced outline (run place-2). The
delay also matters for entries without a media access. The metadata word of
a new entry is written in cycle 2 from the metadata write register, so
their metadata read falls in cycle 3 at the earliest, after the write.
Launched a cycle earlier, such an entry would read the word in the cycle in
which it is written and get the header of the row's previous occupant,
because the macro returns the old word in that case. Its NDR is at the port
in cycle 5. An entry woken by its predecessor's retirement was allocated at
least one cycle before the retiring cycle, so its word is already written
and it is launched at once.

An entry retires in the cycle after its last response is selected, which is
one cycle before its DRS is at the port, or the cycle in which its NDR is.
The retiring vector is registered, and the row is free at the end of the
retiring cycle and can be allocated from the next. Up to two entries retire
a cycle, one from the DRS side and one from the NDR side, and an entry whose
DRS and NDR are selected in the same cycle is retired by the DRS side. The
successor of a retiring entry is launched in the retiring cycle and needs
three cycles to ``mc_req_valid``, or to ``s2m_ndr_valid`` if it has no media
access. That is longer than the remaining path of the response that retired
its predecessor, so order at the ports holds. Retiring an entry at
selection, a cycle earlier, would feed the free-row encoder straight from
the DRS and NDR round robin and lengthen the lookup loop, so it is not done.

The limits are cycle 6 and cycle 5, so each path has one or two spare stages
for a register that placement may need on the west-east wires.

Every link, DRAM controller and directory port is registered at the edge,
with two exceptions that valid/ready forces. Each of the Req and RwD channels
has a three-deep header skid, and its ready is a register computed from the
skid's fill level and from the free entry and slot counts less the transfers
already between the port and allocation. The link can hand over a message on
both channels in one cycle while the ingress takes one a cycle, so the skids
absorb the second message and a reads-only stream still gets one a cycle. RwD
data never enters the skid. It is written to the write buffer from the west
input register in cycle 1, because its slot does not depend on the lookup.

The entries term of both link readies keeps one row spare beyond the
messages queued on the two channels (the + 1 of the ready rule in
*Interface*, section Ready and credit rules). A spare row for each channel
would cost one more row, which at one message a cycle is worth one cycle of
media latency. With a single spare row, two messages handed over in one
cycle can find only one free row, and the second then waits in its skid
until a row retires. Each skid is still bounded by its own fill term, and a
row always retires, because no entry waits on a later message, a snoop or a
BIRsp.

``mc_req_ready``, ``m2s_req_valid``, ``m2s_rwd_valid``, ``mc_rsp_valid`` and
``dir_snp_valid`` are the inputs that drive logic in their arrival cycle. Each
valid is ANDed with its ready and drives the occupancy terms of the ready
registers and the enables of the input registers' clock gates.
``mc_req_ready`` advances a three-entry output queue at the east edge, and the issue stages
stall on that queue's registered count, so a request is never lost or sent
twice and the write-buffer reads already started always have a place to land.
An issue in cycle t reaches the queue at the end of t + 1, so the queue needs
a place for the port, one behind it and the issue in flight. With two places
the port would run at two thirds of the rate.
``mc_rsp_ready`` and ``dir_snp_ready`` are registers with the same margin for
transfers in flight.

CAM and the lookup loop
~~~~~~~~~~~~~~~~~~~~~~~

The lookup in cycle 1 is a one-cycle loop. The new line address is compared
with every valid row, including the row written at the end of the previous
cycle. Each hit is ANDed with the row's tail bit (youngest live entry of its
line) and with NOT retiring, a registered vector of the rows that retire at the
end of this cycle. The result decides whether the new entry enters the issue
queue or waits behind the hit row, and the new row and the moved tail bit are
written at the end of the same cycle. An entry that retires in the lookup
cycle therefore never gains a waiter that its retirement would not wake, and a
row freed in cycle T is allocated again from T + 1 at the earliest.

The allocation candidate is a registered one-hot of the first free row,
computed before the lookup result. Each row has one clock gate in
``trk_table``, enabled by its candidate bit and a selected message, not by the
lookup. Its gated clock loads both the row's CAM address and its kind and
write-slot registers. A row loaded for a message that is then dropped or held
stays invalid, so the load is harmless. Only the valid bits, tail bits, wait
pointers and the retiring vector close the loop. These are held by a
multiplexer, never by a clock gate, to keep the gate's setup and
clock-to-output delay out of the loop.

=====================================================  =========
slow corner budget                                     ps
=====================================================  =========
clock period                                           1,250
setup uncertainty                                      -40
clock to QN                                            about -80
setup                                                  about -40
5% late derate on the remainder                        about -55
available for logic and wire                           about 1,030
address broadcast to 46 x ``ROWS`` compare gates       130
compare and 46-bit reduction                           170
tail and retire select, encode and decision            240
write selects                                          120
left for wire across the CAM                           about 370
=====================================================  =========

The CAM is therefore one compact region at no more than 60% local density,
with the broadcast as a balanced buffer tree and each row's reduction placed
with the row. SLVT goes to this loop first, chosen by slack.

Memories
--------

==================  ========================  =====  ============  ==========  ==========
memory              macro                     count  words x bits  written by  read by
==================  ========================  =====  ============  ==========  ==========
write data          ``fakeregfile_64x64``     8      64 x 64       ingress     media
byte enables        ``fakeregfile_64x64``     1      64 x 64       ingress     media
read return data    ``fakeregfile_64x64``     8      64 x 64       media       response
entry metadata      ``fakeregfile_128x64``    1      128 x 64      table       response
==================  ========================  =====  ============  ==========  ==========

Each write-data and read-return macro holds one 64-bit lane, lane k being
bits 64k to 64k + 63 of the line. Each write-buffer slot also holds the
poison bit of its write.

The 64 write-buffer slots and the 64 read-return slots have free lists of
their own, apart from the entries. A write-buffer slot is held from RwD
acceptance until the DRAM controller accepts the write, so a write chained
behind earlier requests to its line keeps its slot while it waits. Writes to
one hot line can therefore fill the write buffer and hold ``m2s_rwd_ready``
low while Req traffic goes on. Only MemWr and MemWrPtl take a slot. The opcode
is decoded in the west input register before the slot is taken, so
BIConflict and dropped messages never hold one.

A read-return slot is taken in cycle 1 of the completion path, only for a read
completion of a live entry that will send a DRS, and freed when that DRS is
selected, since its data read has then been issued. Write completions,
completions with no live entry and any other data are discarded in the east
input register, so no slot can leak. Read-return slots are not held for the
media latency, so that buffer does not limit the lines in flight.

The metadata SRAM is read once for each completion, at intake. That one read
gives the headers of both the DRS and the NDR of the entry, so a MemRd that
needs both responses takes one read port cycle.

Both macros have a typical view only (0.7 V, 25 C, 218 ps read, 50 ps setup
and hold). Timing carries a 10% derate on them, and every figure that depends
on them is an estimate.

Messages and ordering
---------------------

The link sends MemRd, MemRdData, MemInv, MemInvNT, MemClnEvct and MemSpecRd on
Req, and MemWr, MemWrPtl and BIConflict on RwD. Every one of them except
MemSpecRd takes an entry. The encodings, the response to each opcode and the
ordering outcome of each case are given in *Interface*, sections Message set
and Ordering. The design enforces them as follows.

Same-line chains
   A message to a line already in flight is chained behind the youngest
   entry of that line through its wait pointer. It reaches the media, or
   sends its NDR if it has no media access, only after that entry retires,
   which is in the cycle after its last response is selected.

Arrival order across channels
   The ingress takes the two skid heads in the order in which they were
   accepted at the ports, and the Req first when both were accepted at one
   edge. A Req held for a snoop (below) does not block the RwD skid.

Snoop hold on writes
   A directory request takes one of 16 snoop slots. Its first lookup records
   whether a write to the line is in flight, and if one is, the tail entry of
   the line. The lookup also compares the address with the Req and RwD skids,
   the west input registers and the message being allocated, so a write that
   the link has handed over but the CAM does not yet hold counts as in
   flight, and the slot takes that write's entry once it is allocated. The
   same NOT-retiring term as the request lookup applies. A directory request
   gets its slot in the cycle after its handshake and makes its one lookup in
   the cycle after that. The slot waits until the recorded entry retires, so
   writes accepted later can never starve it. It then sends a BISnp with the
   slot number as BITag when a BISnp credit is free, retires on the matching
   BIRsp and reports the BIRsp on ``dir_cmp``.

Reads held behind a BISnp
   From the cycle in which a slot for line X sends its BISnp until its BIRsp
   arrives, the slot's address is compared with the Req at the head of the Req
   path, and a match holds that Req before it takes an entry. RwD messages
   behind it pass, so a BIConflict is never held. A Req that took its entry
   before the BISnp was sent is not held, because the host orders it through
   the Cmp that precedes the BIConflictAck.

BIConflict
   A BIConflict is chained like any request, never goes to the media, and
   sends BIConflictAck when it reaches the head of its chain, which is after
   every DRS and NDR of earlier entries of its line. No entry ever waits for a
   snoop or a BIRsp. The host may withhold a BIRsp until it has the
   BIConflictAck, and this rule keeps the tracker free of deadlock.

MemSpecRd
   CXL lets the device drop this hint. It keeps its place in the skid, is
   dropped at decode in cycle 1 and counted, and it takes no entry and moves
   no tail bit. An entry for it would sit in the middle of its line's chain,
   where retiring it at once would either wake its successor too early or
   never wake it.

Poison
   Each write-buffer slot holds the poison bit of its write, which goes to
   the DRAM controller on ``mc_req_poison``. The DRAM controller returns
   ``mc_rsp_error`` on a later read of the line, and the DRS carries it as
   ``s2m_drs_poison``.

Unexpected messages
   An unknown opcode, a completion for which no entry waits, and a BIRsp with
   no slot waiting for it are dropped, counted and flagged in a sticky status
   bit. None of them changes entry or slot state.

Resets
------

Each domain has its own active-low reset, ``rst_n`` for the core and
``reg_rst_n`` for the register domain, asserted asynchronously and released
through ``trk_reset_sync``. Registers use the synchronized reset
synchronously, because no ASAP7 scan flop has an asynchronous reset, and the
two synchronizer flops are the only asynchronous flops in the design. In
``test_mode`` the synchronizer outputs follow the reset pins.

``rst_n`` is the reset of the controller's whole core clock domain, so the
link layer's credit state, the DRAM controller's queues and the directory's
snoop state are reset with it. While it is low, every core ready and valid
output is the AND of its register and the synchronizer output, which falls
asynchronously, so no transfer completes at the first edge after ``rst_n``
falls, wherever in the cycle it falls. All entries, slots, credits and queues
are cleared and work in flight is dropped. After release the core requests
the control image through the crossing, and no ready rises until the image
has arrived. A completion or BIRsp that still arrives for nothing in flight is
dropped and flagged.

A reset of the register domain alone holds ``reg_ack`` low in the same way
and returns the registers to their reset values. The core runs on with the
image it holds and its readies up. Once the reset ends the register domain
sends its image unasked, so the core then runs on the reset values, and that
image clears the core's error flags and counts.

A clock gate's enable includes the reset, so a gated register still resets.
The bound until the readies rise is given in *Interface*, section Resets.

Registers and crossings
-----------------------

The register map and the register-port protocol are given in *Interface*.

Two four-phase request and acknowledge handshakes cross between ``reg_clk``
and ``clk``, each with a held image that is loaded only while no transfer is
open. Control (snoop enable, the three credit limits and seven one-shot clear
bits) crosses into the core, and status (66 bits) crosses out.

The register side launches a control transfer when its image is dirty or
when the core has no image. The image becomes dirty on a register reset and
on every write to CONTROL, CREDIT, ERROR, SPECRD_COUNT or DROP_COUNT, and a
write at the launch edge leaves it dirty so that a second transfer follows.
The core loads the limits and the snoop enable at capture, pulses each clear
for one cycle, and marks its image valid. It asks for an image only while it
has none, which is from its reset until its first capture. Status is
requested continually, and the core loads its status hold at the edge at
which it first sees the request.

Neither held image has a reset, and the five handshake synchronizers
(``trk_sync``) and the two core-side acknowledge flops have none either.
A reset of one domain therefore never changes data that the other side may
be sampling and never shows it a false phase, and the count of earlier
transfers never matters. A capture while the core is in reset loads only
reset values and leaves the image invalid, so the core keeps asking. After a
register reset every clear bit is pending, so the image sent after it carries
the reset values and clears the core's flags and counts. A cleared field
reads 0 until a snapshot taken after the clear has arrived. The register
reset case needs the core to answer a request edge within one ``reg_clk``
period, which holds while the ``reg_clk`` period exceeds twice the crossing
delay plus four ``clk`` periods (7.5 ns at 800 MHz).

Every crossing path has a ``set_max_delay`` of 1.25 ns, taken without clock
latency, and its hold check removed. The resulting bounds are given in
*Interface*, sections Register port and Resets.

Clocks and modes
----------------

===========  ==========  ==========  ===========  ===========
clock        ``func``    ``shift``   hold         setup
             period      period      uncertainty  uncertainty
===========  ==========  ==========  ===========  ===========
``clk``      1.25 ns     10 ns       8 ps         40 ps
``reg_clk``  10 ns       10 ns       8 ps         300 ps
===========  ==========  ==========  ===========  ===========

The two clocks are asynchronous. Mode ``func`` has ``scan_en`` = 0 and
``test_mode`` = 0, and mode ``shift`` has both at 1. Setup is timed at SS,
0.63 V, 100 C with OCV, and hold at SS and FF.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the south edge, and ``reg_clk`` beside it at
the register port. Clock nets route on M4 to M7, and the trunks above the
clock gates, the nets of 20 um or more that reach no register, have double
spacing on M5 to M7 at the minimum width of each layer. The rule is set at
global route. Every layer is rectangle-only, and double-width M5 wires met
their vias in notched shapes that detailed routing of route-6 left as 111
violations; double-width M6 wires broke the deck's M6.W.3 in route-10 at their
line ends, which the deck flags at every even multiple of the minimum width,
and the technology LEF's width table allows no width between one and five
times the minimum on M6 and M7.
Held to M5 to M7, the clock nets had M6 as their
only west-east layer, the same layer that alone crosses the macro rows, and
global route of route-3 overflowed there; below the clock gates the rule was
dropped by the router net by net in route-2, so those nets do without it.
Before the tree is built, every ``ICGx1_ASAP7_75t_L`` clock gate is swapped
for ``ICGx2_ASAP7_75t_SL``, and every gate with more than 48 registers, or
whose registers span more than 50 um in half-perimeter, is copied. Its
registers are cut by location into groups of at most 32, and each group after
the first gets a copy of the gate with the same clock, enable and test enable,
at the group's centre, so that no gate drives a deep or wide tree of its own.
The tree builder runs without its own latency balancing,
which in route-2 delayed the whole tree to its latest gated branch. The SRAM clock pins are
left off the tree while it is built. Each SRAM then gets a leaf buffer of its
own, fed from one level above the nearest register leaf, because its two
clock pins load 25 fF each and would slow a shared leaf by about 80 ps.

After the build the leaves are balanced in rounds. The target of each clock
is the 90th percentile of its registers' arrival in the first round. Where
every leaf below a net is early, a chain of small buffers goes in front of
that net's driver, so that a whole early branch is lifted at its root;
registers that share a leaf net with a clock gate are lifted on their own;
and a branch late by 25 ps or more is clocked from one level further up. The
SRAM leaves aim at the same target as the registers, so that the skew limit
holds over every sink, and their inputs take the 50 ps of hold that the
macros need from delay cells in the channel at each pin edge. The planned insertion delay at SS is at
most 300 ps and the planned skew at most 40 ps. Port budgets count from the
mean clock arrival at the registers, so port registers are kept close to that
mean.

Design for test
---------------

The design is full scan with mux-D ``SDFH`` flops, whose single QN output
inverts the data at each stage of a chain. There are 16 chains. Chains 0 to 14
are on ``clk`` and within 2% of each other in length, and chain 15 is on
``reg_clk`` and shorter, because that domain has only a few hundred flops. No
chain mixes clocks, and no chain ends on a synchronizer's first stage. The
netlist has 14,461 flops, nearly all on ``clk``, so each ``clk`` chain holds
about 950 and 2% is about 19 flops.

Every clock gate is a ``trk_clock_gate`` wrapper around one ``ICGx1`` in the
RTL, made an ``ICGx2_ASAP7_75t_SL`` and split by location in the tree stage
(see Clock tree), with ``scan_en`` as its test enable, and every register group of 8 bits or more
with a load enable sits behind one. A table row has a single gate for its CAM
address and its kind and write-slot registers. The registers of the four
512-bit buses at the ports (the DRS output, the completion input and the
three write-queue entries) have one gate for each 64-bit lane, so that each
gated tree stays beside its lane's pins. With one gate for the whole bus, a
trial tree clocked those registers 225 to 375 ps after the tree's mean. The loop bits of the CAM are
held by a multiplexer. Synthesis infers no further gates. The chains are
stitched after synthesis, and the netlist written after stitching is the
frozen netlist from which the reduced revision is built. Once the clock tree
exists, each chain keeps its flops but takes them leaf by leaf (the leaves in
the order in which the chain first reached them), with each synchronizer's
first stage still stitched into its second stage, because a shift hop between
two leaves carries their skew and derate into hold.

RTL freeze
----------

The RTL was frozen at commit 88f8cf5, and the outline below is sized from
its netlist (53,956 logic cells, 14,463 registers). A later RTL change
needs a reason from a report, a review finding or a failing test, and is
listed with it in the run records. One change has been made since: commit
c01f6cc gives SnpData its CXL code 1 in the NDR decode of MemRd (laid out
in run route-14, and passing the ``signoff`` command in run route-15).

Floorplan
---------

Area
~~~~

The floorplan is sized from the netlist at N = 64. Synthesis maps the
registers to ``DFFHQNx1``, which scan stitching replaces by ``SDFHx1`` of
the same drive, so the standard-cell area below counts every such flop at
its scan size.

==========================================  ======  ==========  ==========
item                                        count   each, um2   area, um2
==========================================  ======  ==========  ==========
standard cells, scan sizes                  58,084              9,950
of which flops (``SDFHx1``, 1.35 x 0.27)    14,459  0.36        5,270
64x64 macros with 2 um halo                 17      395.5       6,724
(8.36 x 28.0 um, 12.36 x 32.0 um)
128x64 macro with 2 um halo                 1       464.7       465
(8.36 x 33.6 um, 12.36 x 37.6 um)
==========================================  ======  ==========  ==========

The plan's first cut was 185 x 155 um with an 85 x 67 um notch, sized for
about 8,050 um2 of cells at 51%. The synthesized netlist is 24% larger, and
the outline below was recomputed from the netlist of the frozen RTL.

Outline
~~~~~~~

The outline is a W x H bounding box whose northeast corner, a fifth of its
area, is notched out for the coherence directory. The notch is a hard
placement and routing blockage on every layer, with no power grid in it,
and the core keeps a margin of 1.08 um from every edge of the die and of
the notch.

Utilization is the standard-cell area of the synthesized, scan-inserted
netlist over the placeable area, which is the core less the notch and less
each macro with a 2 um halo. It is 51% in the base revision. Note that the
definition matters. Counting macros as placed area, a strip that takes the
cells from 51% to 55% would take the whole from 51% only to about 54%.

The width follows from the macro rows. From west to east the core holds a
10.8 um strip for the west port registers, the metadata macro and its
channel, the two macro rows (8 x 17.088 + 8.36 = 145.06 um) and a 10.8 um
strip for the east port registers. With the 1.08 um margins this gives
W = 185.922 um on the 0.054 um site grid. The height then solves 51% with a
notch of a fifth of the box, H = (A / 0.51 + halos + 2 m Wc) / (Wc - 0.2 W)
with A the cell area, m the margin and Wc the core width, rounded up to the
0.27 um rows. The southern band is the read row's top, its halo and 16.2 um
of rows for the CAM, on the row grid.

=====================================  ==============  ==============
quantity                               base            reduced
=====================================  ==============  ==============
die, um                                185.922 x       185.922 x
                                       184.950         177.390
die lower edge y, um                   0               7.56
southern band, die y to notch, um      89.10           81.54
notch, um                              71.766 x        71.766 x
                                       95.850          95.850
placeable area, um2                    19,523          18,133
standard cells, um2                    9,950           9,950
utilization                            50.97%          54.87%
=====================================  ==============  ==============

The reduced revision removes a strip of height s along the whole south edge.
The strip holds no macro and no part of the notch, so it takes Wc x s from
the placeable area, and 55% requires

   s = A (1 / 0.51 - 1 / 0.55) / Wc = 9,950 x 0.1426 / 183.762 = 7.72 um.

It is rounded to two rows, 7.56 um (4.1% of H), so that the rails of the
reduced rows keep their nets. The notch is 20.0% of the box, and its
northeast corner and every west, east and notch pin keep their base
coordinates.

Since the netlist froze, the outline is the block's contract with the chip,
and the floorplan stage holds the die (185.922 x 184.950 um), the notch
(71.766 x 95.850 um) and the strip (7.56 um) as fixed values. It still
computes the derivation above from the netlist it reads and prints it beside
them, and it stops if the macro rows no longer give the fixed width or the
band rows no longer fit under the fixed notch; a later synthesis cannot move
the outline.

Placement regions
~~~~~~~~~~~~~~~~~

The data path runs west to east through the southern band. The 17 data
macros stand upright in it, all in R0 with their pins on the west edge, in
two rows: the write row of nine, with the byte-enable SRAM at its west end,
and the read row of eight. The metadata macro stands at the west end of the
band beside the DRS output registers. Lane k of all four buses belongs to
write SRAM k and read SRAM k, and the west and east pins are in lane order.

==================================  =====================  ========
macro                               x, um                  y, um
==================================  =====================  ========
metadata (128x64)                   11.904                 10.656
write byte enables                  28.992                 10.656
write data, lane k                  46.080 + 17.088 k      10.656
read data, lane k                   37.536 + 17.088 k      42.672
==================================  =====================  ========

The macro pitch is 17.088 um, at least twice the macro width of 8.36 um and
rounded up to two 48 nm tracks so that every macro pin lands on an M4 and an
M5 track. The read row is offset by half a pitch, so read macro k stands over
the 8.728 um gap west of write macro k and no vertical cut crosses two macro
bodies. That gap is the logic channel that faces each pin edge and takes the
hold buffers of the macro's inputs. The rows sit low, with the lowest halo
edge just above the strip line and its margin, and no macro lies in the
strip.

The CAM and the table take the north-west region (about 112 x 92 um, west of
the notch) and the 16.2 um of band rows above the read row, at no more than
60% local density. Ingress decode sits between the metadata macro and the
CAM. The snoop unit sits at the notch's inner corner, media control under
the notch, and the register port and its crossing at the middle of the south
edge.

Routing through the band
~~~~~~~~~~~~~~~~~~~~~~~~

Every vertical cut through the band carries about 1,090 bus wires, because
each lane of the write path and of the read path crosses it once, either
before or after its macro, and so do the 64 byte enables. The macros obstruct
M1 to M4, and M5 and M7 are vertical, so over a macro body only M6 runs
west-east. No M6 power strap runs over the macro rows.

========================================  =========  ===========
horizontal tracks at one cut              base       reduced
========================================  =========  ===========
M6 over one macro body (28 um, 64 nm)     437        437
M4 and M6 beside it (48 and 64 nm)        2,228      1,952
total                                     2,665      2,389
bus wires                                 1,088      1,088
share used by the buses                   41%        46%
========================================  =========  ===========

M2 is left to local nets and is not counted. A global route of each
revision's floorplan must show no overflow, with per-layer horizontal use at
cuts through the band below 80%.

Pins
~~~~

West and east pins are placed on M4 and M6 at two-track spacing, one pin
slot every 0.096 um on M4 and every 0.128 um on M6, clear of the straps.
South and notch south-facing pins use M5 and M7 at the same spacing. No west
or east pin lies below y = s + 2 + 1.08 = 10.64 um, so the reduced revision
keeps them in place. The data lanes of the west edge face the macro rows in
the band, and its headers and credits lie above the band. The counts are
taken from the port list in *Interface*.

=============================  ===================  ======  ======  =======  =====
edge                           range, um            layers  pins    slots    use
=============================  ===================  ======  ======  =======  =====
west, data lanes               y 10.64 to 88.02     M4, M6  1,088   1,215    90%
west, headers and credits      y 90.18 to 181.44    M4, M6  304     1,426    21%
east, below the notch          y 10.64 to 88.02     M4, M6  1,155   1,411    82%
notch, west-facing             y 90.18 to 181.44    M4, M6  64      1,663    4%
notch, south-facing            x 114.37 to 184.84   M5, M7  13      1,215    1%
south, middle                  8.7 wide at x 92.96  M5, M7  87      153      57%
south, scan pins of chain k    0.6 wide in slice k  M5, M7  2 each  6 to 12
=============================  ===================  ======  ======  =======  =====

The west data lanes and the east edge are the tightest. If the cell area
grows, the notch height is traded against the band within the fifth of the
box.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. The period
less the external delay leaves 690 to 810 ps inside the block, from which the
uncertainty and the edge register's own setup or clock-to-output delay come.

===================  =========  =======  ============  =============
interface            external   inside   input path    output path
                     delay, ps  ps       left, ps      left, ps
===================  =========  =======  ============  =============
link                 500        750      670           630
DRAM controller      440        810      730           690
directory            560        690      610           570
register port        4,000      6,000    5,660         5,620
===================  =========  =======  ============  =============

The input column takes off the setup uncertainty and about 40 ps of setup,
and the output column the uncertainty and about 80 ps of clock to output
(300 ps of uncertainty on ``reg_clk``). That leaves room for a buffered wire
to a register at the edge, and not for logic with a wire across the block,
hence the edge registers. ``mc_req_ready`` and the four valids with a ready
are the exceptions, and after the 5% derate about 690 ps remain for the wire
and logic behind each. In ``shift`` every port has 40% of the 10 ns period. Every port is
driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

Power
-----

The grid has M1 and M2 follow-pin rails, M5 and M6 straps and a mesh on M8 and M9,
with via stacks down to the rails. Over the macro rows there is no M6 strap,
and the macros' M4 supply stripes are crossed by M5 straps that stack up to
M8. Those stacks are at most four cuts tall: with full arrays under each
1.6 um M8 strap, their M6 pads, 1.8 um apart across a macro, closed all 24 M6
tracks under the strap, and over a macro M6 is the only free west-east
signal layer; six such bands over the metadata macro held nearly all of the
global-route overflow of route-5. The supply pins are the M9 straps. The grid avoids the notch, and signals
use M1 to M7 only.

The budget counts 2.0 mW for each 64x64 macro and 3.0 mW for the 128x64,
37 mW together, and an estimated 60 to 80 mW of logic. At 0.7 V that is 140
to 170 mA over about 26,400 um2 of core less the notch, about 4 W/mm2.
The limit is a static drop of 2.5% per rail, 17.5 mV at 0.7 V. The planned
split is 4 mV in the M8 and M9 mesh, 6 mV in the M5 and M6 straps and their
via stacks, and 7.5 mV along the M1 rails. The macros are the densest load,
so the mesh and the via stacks are densest over them.

How the pitches and widths were set. They were not computed from the
budget alone; each one is fixed by a rule of the kit or of routing, and the
drop was then measured by sign-off's static analysis on the routed database
and the grid changed where it missed:

- Rails: M1 and M2 at the cells' 18 nm follow-pin width, every row. M2 was
  added when route-8 measured 3.96% on VDD and 4.26% on VSS east of the last
  M5 strap, where the M1 rails alone carried the current; two 18 nm rails in
  parallel give about 28 Ohm/um against 70 Ohm/um for M1 alone (the kit's
  layer resistances at minimum width).
- M5 straps: 0.12 um wide, pairs at a 5.4 um pitch (half the mesh pitch), the
  second width of the M5 width table, the first and last about 9 um
  in from the side edges, where the link's and the DRAM controller's pins
  escape at up to 14 a micron; a strap 4 um in put its rail stacks across
  those escape wires. Over the macros a third of that pitch, 1.8 um, crosses
  the macros' M4 supply stripes.
- M6 straps: 0.288 um, the third width of the M6 width table (0.032, 0.16,
  0.288 um), one pair in the middle of each gap between M8
  pairs and none over the macro rows, since over a macro body M6 is the only
  free west-east signal layer. M6 joins the grid only through M5, since it
  runs parallel to M8.
- M8 and M9 mesh: 1.6 um straps with 0.8 um spacing at a 10.8 um pitch (40
  rows), the supply pins on M9. The M5 to M8 stacks are at most four cuts
  tall, because a full stack under a 1.6 um M8 strap leaves an M6 pad taller
  than M6.W.2 allows and closes the M6 tracks under it.

Measured on route-10's routed database (sign-off's static analysis, ideal
supplies on the 17 M9 pin shapes of each net): 2.10% on VDD and 1.76% on VSS,
both worst at the east edge (x = 184.5 um, y = 40 to 43 um), with 142.6 mW
in all at TT on the workload run. No split of that drop by layer was
measured, so the planned split above is a plan and not a measured figure.

Vt mix
------

LVT is the base flavour. SLVT serves the CAM loop first, chosen by slack,
then the west-east data paths, and is held to at most 35% of cells. The
project's own script counts the mix.

Reduced revision
----------------

After base sign-off the south neighbour, the controller's RAS engine, grows
for patrol scrub and takes the strip of height s along the whole south edge.
The reduced revision is built from the frozen scan-inserted netlist of the
base with the same limits, and may redo placement, sizing, buffering, the
clock tree and routing. West, east and notch pins keep their positions and
layers, and south pins keep their order on the new south edge.

The reduced revision keeps the base's coordinate frame, so pin coordinates
compare directly. Its routing tracks and strap offsets are set from the
base's origin, not from its own lower edge, so every fixed pin stays on a
track and clear of the straps.

It is made as an ECO on the base's flow. The base's stage scripts run
unchanged, and the scripts in ``eco/`` take the base's recorded outline less
the strip at the floorplan and raise the placer's target density from 0.60 to
0.68, because the smaller outline leaves the cells outside the CAM fence less
room. The frozen netlist is stitched already, so the scan stage is skipped,
and at the tree stage the chains take the order that the base's tree stage
gave them rather than an order by the reduced revision's own clock leaves.
Its own sign-off configuration includes the same limits. Its ``[frozen]``
table keeps the logic and the pin order of every edge against the base's
final database, and its die area goal is 32,980.8 um2 (185.922 x 177.390 um).
A script shows that no west, east or notch pin has moved.

Verification
------------

The ordering rules are model-checked apart from the RTL, and the RTL is
checked at its ports against a reference model and then by the ``signoff``
command.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check ownership, data, order and deadlock at the smallest
size at which requests collide. ``make model`` runs them outside CI, each
verifier compiled with ``-O2 -mcx16``, run with two threads and stopped
after five minutes.

==============  ========================================  =========  =======  =========
model           size                                      states     time, s  result
==============  ========================================  =========  =======  =========
messages        2 lines, 3 entries, 1 snoop slot,         4,678,880  about    no error,
                channel depth 2                                      130      liveness
                                                                              proved
pipeline        3 rows, 2 lines, 1 snoop slot             73,577     about    no error,
                                                                     36       liveness
                                                                              proved
==============  ========================================  =========  =======  =========

Neither model had to be cut for the time limit. Three entries are kept in
the message model because they let one line hold a MemRdData, a MemRd and a
BIConflict at once.

The message model has the host, the tracker and the directory. The host
holds each line in I, E or M, issues MemRd (SnpInv), writebacks and
uncached MemRdData, and answers a BISnp as the back-invalidate flow requires,
with BIConflict when a request of its own is outstanding. The tracker keeps
entries in arrival order per line, with the rule 4 hold, the rule 3 hold on
writes and BIConflict chained like any request. The directory snoops a line
that the host may own. Ownership is checked as an invariant (the directory
never owns a line that the host holds in E or M), data by a ghost value per
line that every DRS must carry, and order by assertions on BIConflictAck,
writes and BISnp. A message that a state does not expect is an error, and
deadlock is checked both as a stuck state and as a liveness property that
every request completes. The model leaves out MemInv, MemInvNT, MemClnEvct,
MemWrPtl, MemSpecRd, poison, unexpected messages, credit values, registers,
resets, LD-IDs, slot limits, skids and readies, more than one snoop slot,
BISnp types other than BISnpInv, and device-side access to a line that the
directory owns.

The pipeline model steps the ingress lookup and the table one clock cycle at
a time, with the west input register, every row's valid, address, kind,
tail and wait pointer, the registered retiring and free vectors and one
snoop slot. It includes the retire mask, allocation from T + 1, the stall
for a full table, the rule 4 hold, and the snoop's lookup of the input
register and the CAM. Its invariants check the chains (each waiting row
waits on the live row just ahead of it, one tail per line, only the oldest
row of a line past its wait) and the snoop hold, and its liveness property
checks that the table can always drain. It leaves out the skids and the
ready rules, the second channel and its arbitration, the issue queue and the
output queue, the response unit and credits, the SRAMs and slots, more than
one snoop slot, and message kinds other than read and write.

Each fault below was shown by a run of an edited copy of a model with one
fix removed.

====  ==========================================  =============================
id    change and failure                          fix in the design
====  ==========================================  =============================
M1    messages, no rule 4 hold: the host holds a  rule 4
      line in E while the directory owns it
M2    as M1, by way of a BIConflict that passes   rule 4
      the host's MemRd
M3    messages, S2M NDR out of order:             none in the tracker, the
      BIConflictAck overtakes the Cmp-E of an     link keeps NDR in order
      earlier read
M4    messages, RwD held like Req during a        rule 4 exempts RwD, rule 7
      BISnp: deadlock
P1    pipeline, no retire mask on the request     retire mask (R3)
      lookup: a row waits on a retired row
P2    pipeline, no mask and allocation in the     retire mask and allocation
      retiring cycle: a row waits on itself       from T + 1
P3    pipeline, no retire mask on the snoop       retire mask on the snoop
      lookup: a held snoop waits on a dead row    lookup
P4    pipeline, snoop lookup blind to the input   compare of skids and input
      register: BISnp ahead of an earlier write   registers (R5)
====  ==========================================  =============================

With the mask in place, allocating a row in its own retiring cycle also
passes, so allocation from T + 1 is not needed for the chains. It is kept
because it costs nothing and keeps the address write and the valid clear of
one row off the same edge.

Writing the message model required three decisions. The directory records a
grant to the host when the Cmp-E leaves, which it learns by its own path
because the tracker reports no grant, and the model assumes this. A variant
that records it at the MemRd's allocation also passes, so the result holds for
any point between the two. The S2M NDR and M2S RwD channels are assumed to
deliver in order, as the link layer does (M3 shows why NDR must). A write and
a directory request in one cycle are left to the pipeline model, which holds
the snoop for a write accepted in the same cycle as the request.

Reference model and testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A Python reference model, written from this specification and *Interface*,
takes port events and gives the expected messages at the ports, with a model
of the DRAM controller that merges byte enables and stores poison. Where the
order is free it gives one legal order, so a comparison at the ports must
accept the others. Its own unit tests include one test for each of S1 to S5
of the design review, each shown to fail on a copy with the old behaviour.

The self-checking testbench is written from this specification and
*Interface*, independently of the RTL. Its peer models are a link layer with
credits, a DRAM controller that completes out of order, fails on a duplicate
or missing request and stores poison, a directory, and a register master. Its
sustained workload offers messages on both channels every cycle with at least
25% writes, at a mean media latency of 75% of N, and prints ``FIGURE
accept_permille``, the messages accepted per 1,000 cycles. A reads-only run
prints ``FIGURE drs_permille``, the DRS lines per 1,000 cycles. Each runs for
at least 4,000 cycles and must reach 990, and a further run holds the media
latency at N - 1 and must also reach 990. The sustained workload gives the
activity for power. Directed runs cover each case of *Interface*, section
Ordering, each reset alone in mid-traffic, and an access in the first cycle
after each reset ends.

Sign-off
~~~~~~~~

Sign-off is the ``signoff`` command. It runs the testbench on the RTL and the
netlists, coverage and mutants, equivalence, clock-domain crossings, setup
and hold in every mode at the slow and fast corners with extracted
parasitics, port budgets, slew, capacitance and fanout, placement, routing,
antennas, the power grid and static IR drop, DRC and LVS. The project's own
scripts cover a scan shift simulation through every chain, a four-state
simulation in which no control output is unknown after reset, the Vt mix,
clock insertion and skew, the floorplan and scan targets, and the pin
comparison between revisions.

Results of the testbench, the flow and sign-off are recorded with the runs
and are not stated in this document.
