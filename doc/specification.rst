=======================
nrutx specification
=======================

nrutx is the NR-U interlaced uplink transmitter of a handset modem. It takes
PUSCH resource elements (REs) from the MAC, maps them onto the granted
interlaces of the LBT subbands that passed, runs a memory-based radix-4 IFFT,
keeps the first symbol of three candidate starts ready, and on the LBT
decision sends the chosen candidate, then the live symbols, through an
asynchronous FIFO to the DFE. It is one flat level, top module ``nrutx``, in
ASAP7 at a 1.0 GHz core clock, with 13 SRAM macros and about 50,000 placed
cells.

What is seen at the ports and registers is specified in the interface
document (*nrutx interface*). This document gives the function, the
arithmetic, the structure and the physical plan of release 1.6. The release
history is kept in the release notes.

Modes and numerology
====================

.. list-table::
   :header-rows: 1

   * - Mode
     - Carrier
     - Core clock
     - FFT size N
     - Sample rate
     - Subcarriers used
     - LBT subbands
   * - FULL
     - 40 MHz
     - clk_pll, 1,000 MHz
     - 2,048
     - 61.44 Msps
     - 1,272 (106 RBs)
     - 2
   * - ECO
     - 20 MHz
     - clk_sr, 491.52 MHz
     - 1,024
     - 30.72 Msps
     - 612 (51 RBs)
     - 1
   * - SHIFT
     - none
     - clk_scan, 100 MHz
     - none
     - none
     - none
     - none

The subcarrier spacing is 30 kHz in both modes, so a slot is 0.5 ms and has
14 symbols. The cyclic prefix (CP) of symbol 0 of each slot is long: 176
samples in FULL and 88 in ECO. The other 13 symbols have 144 and 72. A slot
therefore holds 176 + 2,048 + 13 x 2,192 = 30,720 samples in FULL and
15,360 in ECO, and a normal symbol lasts 2,192 / 61.44 MHz = 35.677 us.

The FFT size is a field of each grant's set-up and is not taken from the
clock mode, so the candidates of the next grant can be computed on either
clock. Software sets SIZE = 0 (2,048) for FULL grants and SIZE = 1 (1,024)
for ECO grants.

Data flow
=========

Normal operation
----------------

1. Software writes a grant's set-up through AXI4-Lite and pushes it
   (GRANT_PUSH). The clk_core side keeps its own copy of each pushed grant,
   reset only by ``rst_n``. It holds at most two grants: the current one and
   the next one.
2. For each grant the sequencer maps the first symbol of candidates 0, 1 and
   2 into IFFT bank A, transforms it and unloads it into a free slot of the
   candidate store. Each mapped symbol takes its own REs from the PUSCH
   stream, unless it is a DMRS symbol. The slot records the subband mask that
   its symbol was mapped with and sets its ready bit after the last word.
3. The channel-access engine sends LBT decisions. A decision names one
   candidate and carries a pass bit for each subband. When the named
   candidate passes, the start selector reads its slot through the fixed
   decision pipeline into the FIFO: the CP extension up to the candidate's
   symbol boundary, the CP, then the body.
4. After the start the sequencer maps, transforms and unloads the live
   symbols of the grant (the symbols after the candidate's), each into a
   free slot, and the start selector reads them in turn.
5. The FIFO is read on clk_dfe at the grant's sample rate. The transmission
   ends when the DFE port has presented its last sample, and the grant status
   port reports the end.

Subcarrier map
--------------

Resource blocks (RBs) of 12 subcarriers are numbered from the lowest
frequency of the carrier. Subcarrier k = 12 r + j (j = 0 to 11) of RB r is
placed in IFFT bin (k - K/2) mod N, where K is the number of subcarriers
used (1,272 or 612). No half-subcarrier shift is applied.

.. list-table::
   :header-rows: 1

   * - Size
     - Subband 0
     - Guard
     - Subband 1
   * - 2,048 (FULL)
     - RBs 0 to 50
     - RBs 51 to 54, never used
     - RBs 55 to 105
   * - 1,024 (ECO)
     - RBs 0 to 50
     - none
     - none

RB r belongs to interlace r mod 5. The grant's INTERLACES field selects up
to five interlaces. In the 1,024-point size only subband 0 exists, so bit 1
of the subband mask and of the pass bits is ignored (taken as 0).

Mapper
------

For each symbol the mapper is given the symbol number l (0 to 13), the slot
number, the subband mask M to apply and whether the symbol carries DMRS. It
writes all N bins of bank A. A bin gets:

- a PUSCH RE, if its subcarrier lies on a granted interlace, in a subband
  whose bit in M is set, and the symbol is not a DMRS symbol;
- the DMRS value of its subcarrier, if its subcarrier lies on a granted
  interlace, in a subband whose bit in M is set, and the symbol is a DMRS
  symbol;
- zero otherwise.

The PUSCH stream carries every data RE of the granted interlaces of a data
symbol that lies in subband 0 or 1, in ascending subcarrier order, whatever
the mask. The guard RBs 51 to 54 of the 2,048-point map carry no REs, even
on a granted interlace. The mapper takes and discards the REs of subbands
whose bit in M is clear, so the stream never runs out of step with the
symbols. A DMRS symbol takes no REs. Each beat carries two REs of adjacent
subcarriers (bits 31:0 the lower one), and because an RB has 12 subcarriers
a beat never straddles two RBs.

Which mask M is applied:

- a candidate's first symbol: the value of ``lbt_mask`` sampled when the
  mapping of that symbol starts. The slot records it.
- a live symbol: the recorded mask of the candidate that started. No live
  symbol is mapped before the decision, so a live symbol never occupies a
  subband that did not pass for its own grant.

The symbol number of a live symbol is the previous one plus 1, modulo 14.
On the wrap from 13 to 0 the slot number used for the DMRS also increases by
1 (modulo 20).

The mapper walks the bins in ascending bin order, two bins a cycle, and
writes one bank word (four bins, bin b in word b div 4, lane b mod 4) every
second cycle. The walk starts at the first word that lies wholly in the
empty band above the used subcarriers, word 159 (bin 636) for 2,048 points
and word 77 (bin 308) for 1,024 points, and wraps from the last word to
word 0. It therefore writes zeros first, reaches subcarrier 0 after 388
(2,048) or 205 (1,024) cycles and ends at the word before the one it
started with. The Gold generator
needs 112 cycles from the start of a DMRS symbol to produce its first bits,
which it does while the zeros are written, so the walk never waits for it.
Without a PUSCH stall a symbol takes 1,028 cycles from its start to its last
word for 2,048 points and 516 for 1,024 points.

DMRS
----

A DMRS symbol is one whose number l has its bit set in DMRS_SYMBOLS. Its RE
on subcarrier k is

  I = A (1 - 2 c(2k)),   Q = A (1 - 2 c(2k + 1))

where A is DMRS_AMP and c(n) is the length-31 Gold sequence of the NR
physical layer specification (*NR; Physical channels and modulation*,
clause 5.2.1), with Nc = 1,600, x1 initialised to 1 followed by 30 zeros and
x2 initialised with

  c_init = (2^17 (14 n_slot + l + 1) (2 N_ID + 1) + 2 N_ID + n_SCID) mod 2^31.

n_slot is the slot number of the symbol (0 to 19), N_ID and n_SCID come from
the grant's DMRS_ID and DMRS_CFG. The index k counts every subcarrier of the
carrier from 0, so the Gold generator advances two bits for every
subcarrier, occupied or not.

IFFT
----

The IFFT is a radix-4 decimation-in-frequency transform, in place, on
16-bit complex samples, with W = exp(+j 2 pi / N). A 2,048-point symbol
takes five radix-4 passes and one radix-2 pass, a 1,024-point symbol five
radix-4 passes. Passes alternate between banks A and B, so a 2,048-point
result ends in bank A and a 1,024-point result in bank B.

Radix-4 pass p (p = 0 to 4) works on groups of M = N / 4^p samples. Within a
group starting at g, butterfly n (n = 0 to M/4 - 1) takes
x_m = x[g + n + m M/4] for m = 0 to 3 and forms

- y0 = x0 + x1 + x2 + x3
- y1 = x0 + j x1 - x2 - j x3
- y2 = x0 - x1 + x2 - x3
- y3 = x0 - j x1 - x2 + j x3

then z_k = y_k T(k n 4^p) for k = 0 to 3, written back to
x[g + n + k M/4]. The radix-2 pass (2,048 points only, p = 5) takes
x0 = x[g], x1 = x[g + 1] for every even g and forms z0 = x0 + x1 and
z1 = x0 - x1 with no twiddle.

Arithmetic, which the reference model repeats bit for bit:

- y_k is exact (18 bits).
- The twiddle index t = k n 4^p mod N is scaled to the 2,048-point table:
  u = t for N = 2,048 and u = 2 t for N = 1,024.
- With q = u div 512 and r = u mod 512: if r = 0 the product is exact,
  P = y_k j^q 2^15. Otherwise the octant entry gives (c0, s0) =
  (COS[r], SIN[r]) for r <= 256 and (SIN[512 - r], COS[512 - r]) for
  r > 256, and the quadrant rotates it: q = 0 (c0, s0), q = 1 (-s0, c0),
  q = 2 (-c0, -s0), q = 3 (s0, -c0). Then P = y_k (c + j s), exact.
  Twiddle index 0 of the octant (cos 0 = 1.0) therefore never reaches the
  multiplier, because it does not fit a signed 16-bit word.
- z0 of a radix-4 pass and both outputs of the radix-2 pass have
  P = y 2^15.
- Each component of the result is sat16((P + 2^(14 + s)) >> (15 + s)),
  where s is PASS_SHIFT of the pass (0 to 3), >> is an arithmetic shift and
  sat16 clips to -32,768 to 32,767.

COS[i] and SIN[i] (i = 1 to 256) are the twiddle table, which software loads
through the twiddle window: address i - 1 holds SIN[i] in bits 31:16 and
COS[i] in bits 15:0. The intended content is COS[i] = min(32,767,
round(32,768 cos(2 pi i / 2,048))) and SIN[i] = round(32,768 sin(2 pi i /
2,048)), but the arithmetic above holds for any content.

The transform of one symbol leaves sample X[n] (n = 0 to N - 1) in
digit-reversed position, so the unload reads the last bank in
digit-reversed order and writes X[n] to word n div 4, lane n mod 4 of the
slot. Each component is rounded once more: out = sat16((X + 2^(v - 1)) >> v)
for UNLOAD_SHIFT v = 1 to 3, and out = X for v = 0.

Samples per cycle and memory layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The IFFT handles P = 4 samples a cycle: one radix-4 butterfly a cycle, with
one 128-bit word (four samples) read from one bank and one word written to
the other in every cycle of a pass. P was chosen from the first cell count
(see the runs' record). Each bank is two macros, words 0 to 255 in macro 0
and 256 to 511 in macro 1. A 1,024-point symbol has 256 words and uses only
macro 0 of each bank (u_bank_a0 and u_bank_b0).

Write i for the position of a sample in the transform above (the index into
x), and split it into its top radix-4 digit d = i div (N/4) and the rest
w = i mod (N/4). The layout in the banks is:

- After the mapper, bank A holds the natural order: position i in word
  i div 4, lane i mod 4.
- Pass 0 reads blocks of four words, b, b + N/16, b + N/8 and b + 3N/16
  (b = 0 to N/16 - 1). A 4 x 4 sample transpose turns them into the inputs
  of butterflies n = 4b to 4b + 3, and each butterfly's four outputs are
  written as one word at address n. From then on position i sits in word
  w, lane d.
- Passes 1 onward keep that layout. Each reads a block of the four words
  whose addresses differ only in the radix-4 digit of the pass, turns them
  so that each butterfly takes one lane (one group of the pass), and turns
  the four results back before writing them to the same four addresses of
  the other bank. The four butterflies of a block share their twiddles.
  The radix-2 pass reads each block of words 4a to 4a + 3 in the order 4a,
  4a + 2, 4a + 1, 4a + 3.
- The last bank holds each output word whole: samples X[4v] to X[4v + 3] of
  output word v lie in one bank word, lane j holding X[4v + j], at the
  digit-reversed address of v. For 2,048 points address bits 8:7, 6:5, 4:3,
  2:1 and 0 are bits 1:0, 3:2, 5:4, 7:6 and 8 of v. For 1,024 points address
  bits 7:6, 5:4, 3:2 and 1:0 are bits 1:0, 3:2, 5:4 and 7:6 of v.

The unload therefore reads one word a cycle with no transpose.

The result of a word read in cycle R is written back in cycle R + 15. A pass starts reading in the cycle
after the last write of the previous pass, so each pass takes N/4 cycles
plus a 16-cycle gap. The IFFT unit test measures, from the start of the
transform:

.. list-table::
   :header-rows: 1

   * - Size
     - Passes
     - Transform (first unloaded word)
     - Unload
     - Total
   * - 2,048
     - 5 radix-4, 1 radix-2
     - 3,167
     - 512
     - 3,679
   * - 1,024
     - 5 radix-4
     - 1,360
     - 256
     - 1,616

Candidate store
---------------

Three slots of two macros hold one symbol each: slot s uses u_slot{s}_lo for
words 0 to 255 and u_slot{s}_hi for words 256 to 511 (a 1,024-point symbol
uses only the lower macro). Each slot has a state:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - FREE
     - holds nothing that will be sent
   * - FILL
     - the target of the symbol being mapped, transformed or unloaded
   * - READY
     - holds a complete symbol: a candidate's first symbol or a live symbol
       that waits for its turn; the ready bit is set
   * - DRAIN
     - being read by the start selector

A slot is handed to a new symbol only when it is FREE, or when it is in
DRAIN and no other symbol targets it. In the second case the unload writes
word w only after the start selector has read word w for the last time,
that is, once the read of the symbol body has passed w, and never in a
cycle in which the start selector reads that macro. This lets the third
candidate of the next grant, or the next live symbol, be unloaded behind
the final read of a draining slot, so that three slots serve a transmission
in progress and the next grant's three candidates. The ready bit is set
once the last word is written and the drain has ended, whichever comes later;
a symbol behind a drain can finish first when it is the smaller one (a
1,024-point symbol behind a 2,048-point drain). An abort of the drain acts
the same way: a complete symbol behind it becomes READY at once, an
incomplete one stays in FILL.

When a candidate starts, the slots of the grant's other candidates become
FREE. When a grant is returned, all its slots become FREE. A slot in DRAIN
becomes FREE once its last word has been read.

Sequencer
---------

The PUSCH stream is taken in a fixed order. Each pushed grant takes the REs
of its three candidate symbols (0, 1, 2) and then, if it starts, of its
SYMBOLS - 1 live symbols, and the grants follow each other in push order.
The order therefore depends only on the pushes and on whether each grant
started, never on when a symbol finishes, on stalls of the stream or on
CTRL.IFFT_HOLD. Every one of these symbols takes its REs, also when its
grant is returned or started before the symbol is mapped, and also when the
transmission is aborted (dfe_rst_n alone or a mode switch). Only rst_n
drops the grants held, and the stream then continues with the next push.

The sequencer chooses the next symbol to map, in this order:

1. the next candidate of the oldest grant whose candidates are not all
   mapped, if that grant has already started or been returned: the symbol is
   mapped only to take its REs, and is neither transformed nor stored;
2. the next live symbol of the started grant, while fewer than two of its
   symbols are READY or in FILL, or, once its transmission has been
   aborted, mapped only to take its REs;
3. the next candidate of the oldest grant whose candidates are not all
   mapped, once every live symbol of a started grant has been chosen.

A symbol mapped only for its REs needs no slot. Any other symbol starts only
when a target slot is available. Every symbol waits for the IFFT to be idle
and for CTRL.IFFT_HOLD to be clear. A grant's candidates are mapped in the
order 0, 1, 2.

Rule 3 waits for the last live symbol, so the candidates of a grant pushed
during a transmission are unloaded behind the drains of the last live
symbols. With the stream offered in time, the third is unloaded behind the
last drain and is ready when the transmission ends, so the grant can start
right after it.

A grant is held (STATUS.GRANT_COUNT) from its push until it has been
returned, ended or aborted and every symbol that it takes REs for has been
mapped: its three candidates, and its live symbols if it started. Grants
are released in push order. A returned grant whose candidates were all
mapped, or a grant whose transmission ended, is released two clk_core cycles
after the decision or the end, once every older grant has been released. An
aborted grant and a returned grant whose candidates were still to be mapped
stay held until the last of their symbols has been mapped, and a push
meanwhile is refused if two grants are held.

Start selector and decision rule
--------------------------------

For candidate c of the current grant with start symbol l_c, the candidate's
symbol boundary in the slot is

  S_c = 0 for l_c = 0, and S_c = (C_long + N) + (l_c - 1)(C + N) otherwise,

and its CP is C_c = C_long for l_c = 0 and C otherwise (C_long and C are 176
and 144 for 2,048 points, 88 and 72 for 1,024). The slot timer
``lbt_slot_sample`` gives t, the slot sample index at which the first sample
of a transmission started by a decision in this cycle leaves the DFE port.
The CP extension is E_c = S_c - t. The start selector precomputes in every
cycle, for each candidate, E_c and the first sample index
a_c = (N - C_c - E_c) mod N, from the timer value of the previous cycle.

A decision names candidate c and carries pass bits. The named candidate
passes when all of these hold:

- the grant is the current one, no transmission is in progress and the
  grant has not started or been returned;
- c is not ruled out;
- the pass bits cover every subband in the slot's recorded mask;
- the slot's ready bit is set;
- 0 <= E_c <= N + C (2,192 or 1,096).

If it passes, candidate c starts. Otherwise candidates 0 to c are ruled out,
and if candidate 2 is then ruled out the grant is returned. Only the named
candidate can start. A decision changes nothing and is counted as ignored
when any of these holds:

- no grant is waiting for a decision (none is held, or the current one has
  started or been returned);
- it comes within four clk_core cycles of the grant becoming current (the
  time the precomputed values take to follow the new grant, see below);
- a transmission is in progress;
- an abort or a FIFO flush is in progress (the flush after an abort or
  after rst_n);
- a mode switch is in progress, from the cycle in which the switch holds
  the ready outputs, or dfe_rst_n is asserted as seen through its
  synchronizer into clk_core.

At the ports, a grant becomes current at these moments, counted in clk_core
edges at which the decision register samples ``lbt_valid``:

- pushed into an empty block: decisions sampled on the first three edges
  after the clk_cfg edge that takes the GRANT_PUSH write are ignored, and
  one sampled on the fourth is taken;
- held behind a grant that a decision returns: decisions sampled on the
  four edges after the returning decision are ignored, and one sampled on
  the fifth is taken;
- held behind a transmission that ends: the end crosses into clk_core
  through a two-flop synchronizer, and the first decision taken is sampled
  on the eighth clk_core edge after the DFE clock edge that presents the
  last sample, or on the ninth when the synchronizer misses the first edge.

A ruled-out candidate keeps its slot READY until
the grant starts or is returned, so SLOT_READY shows every computed
candidate. A candidate whose grant starts or is returned while it is being
transformed is finished and then discarded.

A started transmission sends E_c + C_c + N samples of the candidate's slot,
from sample a_c upward with the sample index wrapping modulo N, then for
each live symbol l its C_l + N samples from sample N - C_l. The extension,
CP and body are counted as one run, because an extension of up to one
symbol wraps the stored symbol more than once. The first sample of each
symbol (the first sample of the extension for the candidate's symbol) is
flagged with the symbol number, and the last sample of the transmission is
flagged as last.

Decision pipeline
^^^^^^^^^^^^^^^^^

The path from the decision to the first FIFO write is a fixed pipeline of
clk_core edges, the same in every mode.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Placed at
   * - 0
     - decision register (``lbt_`` inputs), precomputed E_c and a_c
     - notch inner corner
   * - 1
     - candidate address: slot, start word, chip enables
     - notch inner corner
   * - 2
     - SRAM read of the slot's macros
     - candidate macros
   * - 3
     - read mux, pair select
     - channel beside each pair
   * - 4
     - read mux, slot select
     - south band
   * - 5
     - sample select within the 128-bit word, flags
     - south band, at the FIFO
   * - 6
     - first sample written to the FIFO
     - FIFO

The decision-to-address step (edge 0 to edge 1) is one cycle, and the first
sample is in the FIFO six cycles after the decision register, within the
limit of seven. After the first word, the start selector reads a further
word at most every fourth cycle, and only while the FIFO has room for the
four samples it brings, counting the words still in the pipeline.

Grant events
------------

The clk_core side puts the grant events (STARTED, RETURNED, ENDED, ABORTED)
in order into an eight-entry queue. The register side presents the oldest
on the grant status port and acknowledges it. Two grants give at most four
events, and no grant can be pushed while s_axi_aresetn holds the register
side, so the queue never fills, even when events wait through that reset.
rst_n empties the queue with the grants. A transmission has ended when the
DFE port has presented its last sample. An aborted transmission gives
ABORTED instead of ENDED.

Grant push and its refusal
--------------------------

An accepted GRANT_PUSH toggles push_toggle, and txctl copies the set-up
registers on the change. The register side refuses a push in three cases:

- two grants are held (grants_full from txctl);
- GRANT_CFG or CAND_SYM holds a reserved value (*nrutx interface*,
  Registers);
- the write has a strobe clear.

A refused push is answered SLVERR and does not toggle push_toggle, so
nothing reaches the clk_core side. Every refusal sets FLAGS.PUSH_REFUSED.
We judge the reserved values on the registers themselves and not on the
copy in txctl, because the copy is only made once the push is accepted.

SYMBOLS 0 and 15 are reserved, so no push brings them to the clk_core
side. txctl and startsel still clamp SYMBOLS to the range 1 to 14.

The bench checks the refusal in these runs:

- ``axi``: each reserved field alone (SYMBOLS 0 and 15 among them), SYMBOLS
  0 with slot 25, SYMBOLS 0 with two grants held, the clear strobe, the W1C
  clear, a legal push right after a refused one, grants of 1 and 14 symbols
  pushed and sent, and a GRANT_CFG write of SYMBOLS 0 followed at once by a
  refused push, a legal GRANT_CFG write and an accepted push;
- ``backtoback``: the refusal with two grants held;
- ``reset_axi``: a refusal in mid-traffic cleared by s_axi_aresetn, and a
  push in the first cycle after that reset, refused because GRANT_CFG is
  back at 0;
- ``lbt``: a push with candidate 0 at symbol 13, the highest legal value, is
  accepted.

FIFO and DFE port
-----------------

The FIFO holds 16 samples in flip-flops, with Gray-coded pointers and
two-stage synchronizers. It is written on clk_core and read on the DFE
clock. Each entry carries the sample, its flags and the rate of its grant,
so the read side changes its strobe only at a sample of a new grant, which
can only follow an empty FIFO. Between transmissions the read side presents
the first sample as soon as it arrives. That sample starts the strobe, which
then presents one sample every second clk_dfe cycle for 2,048-point grants
(61.44 Msps) and every fourth for 1,024-point grants (30.72 Msps), up to the
sample flagged last.

The read pipeline refills the FIFO in under 20 clk_core cycles, while four
samples last at least 32 clk_core cycles (a 2,048-point grant sent on
clk_sr). The FIFO therefore runs empty inside a transmission only when a
live symbol is not ready in time, for example when the PUSCH stream stalls.
A strobe that finds it empty presents nothing and sets FLAGS.UNDERFLOW, and
the strobe keeps its rate. The samples continue in order on later strobes,
so the rest of the transmission is late by whole strobe periods and no
sample is lost or repeated.

An abort empties the FIFO with a four-phase handshake. The write side stops
writing and raises its request. The read side, seeing the request, copies
the synchronized write pointer into its read pointer, which drops every
entry, and raises its acknowledge once the copy has run for two clk_dfe
cycles. The write side then drops the request, waits for the acknowledge to
fall and writes again. The pointers are never reset by a flush, and the read
side presents nothing while it sees the request. After rst_n the write side
runs the same handshake before its first write, and the read side copies the
write pointer for as long as rst_n, through its own synchronizer into the DFE
clock, is asserted.

dfe_rst_n resets the strobe and the DFE outputs but keeps the read pointer.
If the read side was inside a transmission or held samples when the reset
reached it, it presents nothing after the reset until the flush of the abort
that dfe_rst_n causes has completed, so no sample of the aborted
transmission is presented.

In test mode both sides of the FIFO run on clk_scan. The strobe then counts
clk_scan cycles, and the FIFO underflows, because four samples last only 8
or 16 clk_core cycles.

Throughput
----------

At P = 4 a symbol is mapped, transformed and unloaded one after the other:

.. list-table::
   :header-rows: 1

   * - Size
     - Map
     - Transform and unload
     - One symbol
     - Four symbols, measured
     - Limit
   * - 2,048 (clk_pll)
     - 1,028
     - 3,679
     - about 4,710
     - 18,852
     - 35,677
   * - 1,024 (clk_sr)
     - 516
     - 1,616
     - about 2,140
     - 8,551
     - 17,536

Four symbols are the three candidates and the first live symbol, which must
fit in one 35.677 us symbol. The four-symbol figures are the testbench's
sustained workload, read from WORK_CYCLES, as sign-off measured them in run
r11. They use 53% and 49% of the limit. Three 2,048-point candidates
computed on clk_sr after a mode change take about 14,140 cycles, 28.8 us,
inside one symbol.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - FULL
     - ECO
     - SHIFT
   * - clk_pll
     - pin
     - 1.000 ns, drives clk_core
     - switch synchronizer and the restart after rst_n
     - switch synchronizer only
   * - clk_sr
     - pin
     - switch synchronizer only
     - 2.0345 ns, drives clk_core
     - switch synchronizer only
   * - clk_scan
     - pin
     - not used
     - not used
     - 10 ns, drives every scan register
   * - clk_core
     - clock switch and test bypass
     - clk_pll
     - clk_sr
     - clk_scan
   * - clk_cfg
     - clk_core through an ICG enabled every second cycle
     - 2.000 ns
     - 4.069 ns
     - clk_core, gate held open
   * - clk_dfe
     - pin, from the DFE
     - 8.138 ns
     - 8.138 ns
     - replaced by clk_scan

Clock switch
------------

``mode_eco`` is an asynchronous level from the chip's clock controller. It
is synchronized into clk_core by two flops. When the synchronized level no
longer matches the source in use, the switch controller:

1. holds every ready output low (pusch_ready, s_axi_awready, s_axi_wready,
   s_axi_arready) and the AXI responses too (s_axi_bvalid, s_axi_rvalid),
   so that no transfer is taken on one side of the boundary only, and
   ignores LBT decisions;
2. aborts a transmission in progress, which empties the FIFO on both sides
   and sets FLAGS.ABORT_MODE, and waits until that flush has completed;
3. changes the select of the glitch-free switch. The old source's enable
   falls on a falling edge of the old source after two synchronizing stages
   in its own domain. The new source's enable is requested only once the
   old one is low, and rises on a falling edge of the new source after two
   stages in the new domain;
4. synchronizes the new enable into clk_core, which now runs on the new
   source, through two flops, and releases the hold two cycles later.

The edge counts that this gives at the ports are in the interface
(*nrutx interface*, Mode switch). Because each enable changes only while its
source is low, no clk_core phase is shorter than the high phase of a source
(500 ps for clk_pll, 1,017 ps for clk_sr), above the 450 ps minimum.
Neighbours start no transfer in the switch window, and take clk_cfg's phase
again from ``cfg_phase``.

rst_n clears both enables at once, so clk_core and clk_cfg stop low while
it is asserted. The restart is timed on falling edges of clk_pll, whichever
source is chosen: the clk_pll side samples mode_eco through two flops,
freezes that choice two edges after rst_n is released, and then raises the
chosen source's enable through its two stages. clk_core therefore restarts
on the source that mode_eco selects at the release, with no mode switch.
If mode_eco changes within about three clk_pll cycles of the release, either
source can be chosen, and a normal switch to the other follows.

A change of mode_eco while a switch is under way does not alter it. The
switch completes on the source it began with, and a new switch starts on
the next clk_core edge if the synchronized level then differs.

``test_mode`` (static) forces clk_scan onto clk_core through a bypass after
the switch and holds clk_cfg's gate open, because the switch synchronizers
are not on the scan chains. In test mode the DFE clock is replaced by
clk_scan through its own test mux.

clk_cfg and cfg_phase
---------------------

clk_cfg is clk_core through an integrated clock gate (ICG) placed beside the
AXI registers. Its enable register toggles on every clk_core edge, and its
output is the ``cfg_phase`` port: clk_cfg rises on the clk_core rising edge
that ends a cycle in which cfg_phase is high. The gate's test enable is
``scan_en``. A divider flop at the clock pins was not used, because its
clock-to-output and a second trunk to the northwest corner come to about 440
ps, over the 420 ps insertion limit.

Resets
------

Each reset port is active low. Registers use a synchronous reset from the
reset's synchronizer, because no ASAP7 scan flop has an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Synchronizer
     - What it does alone
   * - rst_n
     - clk_core
     - clears the switch's enables at once, so clk_core and clk_cfg stop.
       It also sets the core reset, which holds for the first clk_core
       edges after the restart, and clk_cfg's gate enable, so that clk_cfg
       ticks on the first of them (interface, Resets)
     - resets all clk_core logic and both grants, aborts a transmission,
       empties the FIFO on both sides (the read side is flushed through its
       own synchronizer, ahead of the write pointer's), keeps the DFE
       outputs invalid until the next start and sets FLAGS.ABORT_CORE_RESET
       if a transmission was in progress. The registers keep their values.
   * - s_axi_aresetn
     - clk_cfg
     - assertion and release both synchronized, three clk_cfg stages
     - returns the registers to their reset values and clears a response in
       flight. The clk_core side keeps its grant copies, so a transmission
       in progress is not disturbed. Grant events wait in clk_core until
       the grant status port, out of reset, has presented them.
   * - dfe_rst_n
     - clk_dfe
     - assertion and release both synchronized, three clk_dfe stages
     - resets the DFE outputs and the strobe but not the read pointer, and
       aborts a transmission in progress as a mode change does
       (FLAGS.ABORT_DFE_RESET and an ABORTED event).

The AXI and DFE resets synchronize their assertion too, so that the
synchronous reset inputs they drive are timed as ordinary single-cycle
paths: an asynchronous assertion could reset some set-up registers before
an edge and a valid bit after it. rst_n stops clk_core while it is asserted,
so every clk_core register is reset again in the cycles after the clock
restarts, whatever happened on the last edge.

No port accepts a transfer while the logic behind it is in reset: the AXI
readys and valids are low while clk_cfg is in reset, pusch_ready is low
while clk_core is in reset, and no LBT decision is taken then. The AXI
readys are also low while clk_core is in reset, and a write or read is
completed only once the core reset has cleared. rst_n can fall just after
the clk_cfg edge that raised awready and wready, and clk_cfg then stops
with both high. Without the guard, the first clk_cfg edge after the restart
would answer the write OKAY while the core reset still held the toggle that
carries a push or a twiddle write into clk_core, and the write would be
lost.

Memories
========

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Kit macro
     - Word
     - Use
   * - IFFT ping-pong
     - 4
     - fakeram_256x128
     - 4 samples, 16 + 16 bits
     - banks A and B, two macros each, 2,048 samples a bank
   * - Candidate store
     - 6
     - fakeram_256x128
     - 4 samples, 16 + 16 bits
     - three slots of two macros
   * - Twiddle
     - 3
     - fakeram7_256x32
     - cos and sin, 16 + 16 bits
     - the octant table, one macro per butterfly leg

Every macro is single-port, one access a cycle, with all pins on the west
edge on M4. Each sits in a wrapper (``sram_256x128``, ``sram_256x32``). The
Liberty views are typical only, so timing on them carries a 10% derate and
is marked as an estimate. Each macro draws 5 mW for the IR-drop analysis.

Sample word layout, in the banks, the candidate store and the unload: sample
j of a word sits in bits 32 j + 31 to 32 j, Q in the upper half and I in the
lower half.

Twiddle window writes go to all three twiddle macros in one cycle. They are
accepted only while CTRL.IFFT_HOLD holds the IFFT stopped and idle, because
each twiddle macro is read in every cycle of a pass; otherwise the write is
answered SLVERR and changes nothing.

Units
=====

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - nrutx
     - top level
   * - clocks
     - clock switch, test bypass, clk_cfg gate, DFE test mux, reset
       synchronizers, mode switch controller
   * - clock_mux_cell, clock_gate_cell, sync_cell
     - wrappers of the kit cells and synchronizers
   * - regs
     - AXI4-Lite slave, set-up, status, twiddle window, grant status port
   * - txctl
     - grant copies, sequencer, slot states, decisions, events and counters
   * - mapper, pusch_skid, gold
     - PUSCH skid buffer, subcarrier walk, DMRS Gold generator
   * - ifft, butterfly, cmul, twiddle, transpose, unload
     - the transform, its twiddles and the unload into the candidate store
   * - candstore
     - the six slot macros, the write port and the read mux pipeline
   * - startsel
     - precompute, decision register, address step and the read sequence
   * - txfifo, dfeout
     - the asynchronous FIFO and the DFE port
   * - sram_256x128, sram_256x32
     - macro wrappers

Internal boundaries
-------------------

These connections are between units that are written and tested apart. All
are clk_core signals unless stated otherwise.

.. list-table:: regs to and from the clk_core side
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - setup fields
     - regs to txctl
     - GRANT_CFG, CAND_SYM, DMRS_CFG, DMRS_ID, DMRS_AMP, SCALE as held in
       the registers
   * - push_toggle
     - regs to txctl
     - toggles on each accepted GRANT_PUSH; txctl copies the set-up fields
       on the change
   * - grants_full
     - txctl to regs
     - two grants held; a push is then answered SLVERR
   * - event_valid, event_code[1:0], event_cand[1:0]
     - txctl to regs
     - the oldest grant event, held until acknowledged
   * - event_ack_toggle
     - regs to txctl
     - toggles once the event has been presented on the grant status port
   * - ifft_hold, ifft_stopped
     - both ways
     - CTRL.IFFT_HOLD, and the IFFT held and idle
   * - tw_toggle, tw_addr[7:0], tw_data[31:0]
     - regs to ifft
     - one accepted twiddle window write; ifft writes the three macros once
       on the change
   * - status and counters
     - txctl to regs
     - tx_active, grant_waiting, slot_ready[2:0], grant_count[1:0],
       decisions, ignored, returns, ends, work_cycles, symbol_count,
       underflow and abort causes as toggles
   * - work_clear_toggle
     - regs to txctl
     - a write to WORK_CYCLES

.. list-table:: txctl to the mapper and the IFFT
   :header-rows: 1

   * - Signal
     - Meaning
   * - map_start, map_size, map_symbol[3:0], map_slot[4:0], map_mask[1:0],
       map_dmrs
     - start mapping one symbol; fields held until map_done
   * - interlaces[4:0], n_id[15:0], n_scid, dmrs_amp[14:0]
     - held from map_start to map_done
   * - map_done
     - the last word of bank A is written
   * - a_we, a_addr[8:0], a_wdata[127:0]
     - mapper to ifft: bank A write port
   * - ifft_start, ifft_size, pass_shift[11:0], unload_shift[1:0],
       unload_slot[1:0]
     - start the transform and unload of the mapped symbol
   * - ifft_idle, unload_done
     - ifft to txctl
   * - cs_wvalid, cs_wready, cs_wslot[1:0], cs_waddr[8:0], cs_wdata[127:0]
     - unload to candstore; words in ascending address order, one per
       accepted handshake

.. list-table:: start selector to the FIFO
   :header-rows: 1

   * - Signal
     - Meaning
   * - fifo_wvalid, fifo_wdata[38:0]
     - {rate, last, first, symbol[3:0], Q[15:0], I[15:0]}; rate is 1 for a
       1,024-point grant
   * - fifo_free[4:0]
     - free entries seen on the write side
   * - fifo_flush, fifo_flush_done
     - empty both sides; the write side writes again only after done
   * - end_toggle
     - clk_dfe to clk_core through a synchronizer: the last sample was
       presented

Floorplan
=========

The block is L-shaped: a bounding box of 1.25:1 with a northeast notch 35%
wide and 40% tall for the channel-access engine. The die area follows from
the synthesized area at 54% utilization of the L, counting cells and macros
over the L's area, not over the box. Each flop counts at the area of its
scan twin, because scan swaps it right after the floorplan. From the
synthesized netlist of run r03 the flow built this outline, which is frozen
with the RTL (``NRUTX_HEIGHT`` in the flow's configuration):

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Place (um)
   * - Die (bounding box)
     - 244.600 x 195.680
     - x 0-244.600, y 0-195.680
   * - Notch
     - 85.610 x 78.272
     - x 158.990-244.600, y 117.408-195.680
   * - L
     - 41,162 um2 at 54.0%
     - the die less the notch
   * - Core margin
     - 1.08
     - on every edge of the L

The die in the database is the bounding box. The notch has no rows, a hard
placement blockage that reaches one core margin beyond it, routing
obstructions on M1 to M9 and no power grid, and the LEF gives the L outline.
The outline is fixed since RTL freeze.

.. list-table:: Regions, the plan scaled to the 244.6 x 195.7 um die
   :header-rows: 1

   * - Region
     - Place (um)
     - Contents
   * - West edge, lower
     - x 0.0-39.9, y 15.0-104.9
     - PUSCH input registers, mapper, Gold generator
   * - West edge, upper
     - x 0.0-39.9, y 104.9-195.7
     - AXI4-Lite slave, registers, grant status, clk_cfg gate
   * - North row of the west leg
     - y 105.9-189.7, x 39.9-148.7
     - 3 twiddle macros at the west end (two stacked in one column), then
       the 4 ping-pong macros as two facing pairs, ending at least 10 um
       short of the notch
   * - Centre
     - x 39.9-102.8, y 15.0-105.9
     - butterflies, multipliers, transposes, unload
   * - South leg, east
     - y 15.0-98.8, x 102.8-244.6
     - candidate store: three facing pairs, the read mux in their channels
   * - Below the notch
     - y 98.8-116.8, x 149.8-244.6
     - start selector, decision register at the inner corner
   * - South band
     - y 0.0-15.0
     - clock switch and gate at the clock pins, FIFO and DFE outputs to the
       east, scan ports to the west

Macros stand R0 or MY only, with their M4 pins facing a logic channel. The
``lbt_`` pins are placed by coordinates near the notch's inner corner, the
decision bits on the lower part of its vertical edge and the slot timer on
its horizontal edge, with the start selector behind them. Signals route on
M1 to M7.

Insertion delay budget
----------------------

.. list-table:: slow corner, first estimate
   :header-rows: 1

   * - Stage
     - clk_core (ps)
     - clk_cfg (ps)
   * - input buffer at the clock pin
     - 25
     - 25
   * - switch gate and combining cell
     - 45
     - 45
   * - test bypass
     - 30
     - 30
   * - trunk on M6 and M7, three BUFx12 stages
     - 120
     - 120
   * - branch and leaf buffers, two stages
     - 90
     - 50
   * - clock gate (ICG) beside the AXI registers
     - none
     - 60
   * - leaf buffer after the gate
     - none
     - 45
   * - wire to the sink
     - 20
     - 20
   * - total
     - 330 (limit 350)
     - 395 (limit 420)

The built tree of release 1.3 (run r16) stays within both limits at SS.
The insertion to the farthest clk_core sink is 331.9 ps from clk_pll and
329.8 ps from clk_sr, and to clk_cfg's registers 311.4 and 309.3 ps, with a
skew of 68.2 ps over the registers and SRAM clock pins (releases 1.1 and
1.2: 342.7 ps, 305.7 to 307.1 ps and 58.4 ps). Every clock leaf whose sinks spread over more than 50 um of half
perimeter is cut in two at the tree stage, which keeps the clock slew at
the registers under 60 ps at TT (49.2 ps at worst in release 1.3). clk_sr's switch synchronizer flops have a pin buffer, as clk_pll's
have. Driven straight from the pin, they slowed clk_sr's edge at the switch
and took the insertion from clk_sr to 355.0 ps in run r08.

Power, Vt and scan
==================

- Grid: M1 and M2 follow-pins, straps on M5 and M6 over the core, which
  drop onto every macro's M4 rails, and M7 straps that carry the block's
  supply pins (VDD and VSS). The pitches follow from a 3% static drop per
  rail at the workload's power plus 5 mW per macro.
- Vt: LVT first (registers and clock tree), then RVT, and SLVT on the
  multipliers' critical paths, at most 25% of instances.
- Clock gates are ICG cells in a wrapper, with the test enable on scan_en.
  DFFHQx4 is not used, because it has no scan twin.
- Scan: eight chains of SDFH flops (QN only, so chains invert), swapped and
  stitched by the project's own script by location, with lockup latches where a chain
  changes clock branch. The switch synchronizers and the first stage of
  every synchronizer are left off the chains.

Constraints
===========

Sign-off times FULL, ECO and SHIFT apart, with case analysis on test_mode,
scan_en and the switch select. The flow times one FULL constraint with
scan_en left free, so that shift paths get hold repair. Setup uncertainty is
3% of each period, hold uncertainty 10 ps, derates 5% (10% on the SRAMs).
Port delays count from the mean clock arrival at the registers. clk_dfe is
asynchronous to every other clock, and clk_pll to clk_sr. Every crossing and
asynchronous input is bounded by set_max_delay of at most 1.0 ns with
set_false_path -hold.
