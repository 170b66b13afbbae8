===========================
Muskoka-CHEST specification
===========================

Muskoka-CHEST estimates the channel of LTE MBSFN subframes for one pair of
receive antennas. For every reference-signal (RS) symbol it takes the 600
pilots of each receive chain from the demodulator's FFT, removes their
scrambling and takes them to the delay domain with a 1,024-point inverse
transform. There a denoiser averages the power-delay profile across RS
symbols, follows a noise floor along the delay axis and zeroes the taps
below it. A forward transform returns the denoised pilots to the frequency
domain. A Doppler estimator picks one of 16 Wiener weight sets, and a
four-tap Wiener time interpolator sends an estimate of every subcarrier of
the ten MBSFN-region symbols to the equalizer.

The block ``chest`` is hardened flat in ASAP7 at 1.41 GHz (``core_clk``
period 0.709 ns at the slow corner, 0.63 V and 100 C), with 14 single-port
SRAMs and about 84,000 cells. The cell count is a plan figure until the
first synthesis measures it. The parameter ``CHAINS`` gives the number of
receive chains (1 or 2, default 2). Both chains see the same RS symbol at
the same time, so they step together under one sequencer. Each chain has
its own datapath and memories. The profile, the noise floor, the tap mask,
the Doppler decision and the Wiener table are shared.

The ports, the registers and the outcomes at the ports are specified in
the *Muskoka-CHEST interface* document. This document gives the function,
the arithmetic, the sequencing and the physical plan.


Frame and pilot grid
====================

The frame uses the extended cyclic prefix at 15 kHz and 20 MHz, which gives
1,200 subcarriers, six symbols per slot (83.3 us each) and 20 slots per
frame. The first two symbols of an MBSFN subframe form the non-MBSFN region,
so symbols 2 to 5 of the even slot and 0 to 5 of the odd slot carry MBSFN
data. The RS symbols follow 3GPP TS 36.211, section 6.10.2.

.. list-table::
   :header-rows: 1

   * - RS symbol (slot, symbol)
     - grid g
     - target symbols
     - same-grid predecessor
     - lag
     - distance
   * - (even, 2)
     - 0
     - (even, 2) to (even, 5)
     - (odd, 4) of the previous subframe
     - 1
     - 1/3 ms
   * - (odd, 0)
     - 1
     - (odd, 0) to (odd, 3)
     - (odd, 0) of the previous subframe
     - 3
     - 1 ms
   * - (odd, 4)
     - 0
     - (odd, 4) and (odd, 5)
     - (even, 2) of the same subframe
     - 2
     - 2/3 ms

Pilot m (0 to 599) of an RS symbol sits on subcarrier k = 2m + g. The lag
counts RS symbols back from the current one, t. The direct successor of an
RS symbol is the next one in the order (ns, 2) to (ns + 1, 0) to
(ns + 1, 4) to ((ns + 2) mod 20, 2), for even ns. A symbol tag is
{slot[4:0], symbol[2:0]} with slot 0 to 19 and symbol 0 to 5.


Formats and arithmetic
======================

- A sample word is 32 bits. I sits in bits 15:0 and Q in bits 31:16, each a
  16-bit two's complement integer. Samples in the ports and in the
  transform and history memories use this word.
- The profile is 32-bit unsigned.
- Wiener weights are signed Q1.14 in 16 bits (-2 to 2 - 2^-14).
- Doppler thresholds are unsigned Q1.15 in 16 bits. The denoise threshold
  is unsigned Q4.4 in 8 bits.
- Rounding is half up, and a narrowing to 16 bits saturates. We write
  ``rnd(v, k) = floor((v + 2^(k-1)) / 2^k)`` for k >= 1 (an arithmetic
  shift after adding half), ``rnd(v, 0) = v``, and
  ``sat16(v) = min(max(v, -32768), 32767)``.
- Intermediate sums are exact. The widths below are derived so that no
  sum wraps.
- ``brev(v)`` is the 10-bit bit reversal of v.


Passes and cycle budget
=======================

For RS symbol t the sequencer runs six passes. Both chains run the same
pass in the same cycle. Each chain has two transform pairs of two
256x64 banks each, pair A (banks 0 and 1) and pair B (banks 2 and 3).

.. list-table::
   :header-rows: 1

   * - pass
     - reads
     - writes
   * - ingress
     - pilot port
     - pair A
   * - inverse transform
     - A, B alternately
     - B, A alternately, result in A
   * - denoise
     - pair A, profile
     - pair B, profile
   * - forward transform
     - B, A alternately
     - A, B alternately, result in B
   * - Doppler
     - pair B, history
     - (class register)
   * - output
     - Wiener table, pair B, history
     - estimate port, history (last sweep)

The requirement is at most 17,000 cycles (12.05 us) from the last pilot of
an RS symbol to its last estimate, with ``est_ready`` high, because the
equalizer holds only two symbols. Each transform stage runs 512 butterflies
per chain. With two butterflies per chain a stage takes 256 cycles of
reads, followed by a drain until its last write lands, because the next
stage reads what it writes. We allow 12 cycles for the drain, two for the
registered SRAM read, eight for the butterfly pipeline (multiply, sum,
round and saturate) and two for the write.

.. list-table::
   :header-rows: 1

   * - pass
     - cycles
     - derivation
   * - ingress tail
     - 10
     - last pilot through the descrambler to its word write
   * - inverse transform
     - 2,680
     - 10 stages of 256 + 12
   * - denoise
     - 1,050
     - 1,024 taps at one a cycle, 26 for the pipeline
   * - forward transform
     - 2,680
     - as the inverse
   * - Doppler
     - 650
     - 600 pilots at one a cycle, pipeline, 15 threshold compares, and
       the output pass's weight read
   * - output
     - 4,820
     - four sweeps of 1,200, 20 for the pipeline
   * - total
     - 11,890
     - 5,110 cycles (30%) below the requirement

One butterfly per chain would give stages of 512 + 12 cycles and a total of
10 + 2 x 5,240 + 1,050 + 650 + 4,820 = 17,010 cycles, over the requirement,
which is why each chain has two. The pipeline allowances are plan figures.
The bound itself is to be measured by the testbench as
``rs_latency_cycles`` in the run ``workload``.

``pilot_ready`` rises for RS symbol t + 1 when the last sweep of t starts.
Pair A is free by then, since the forward transform of t has ended. The pilots of t + 1 then fill pair A
while that sweep runs. The inverse transform of t + 1 needs pair B, so it
starts when the last sweep of t has ended. At one pilot a cycle the last
pilot of t + 1 can arrive 600 cycles into a sweep of 1,220, so a queued
symbol waits at most about 620 cycles and finishes in about 12,500. Stall
cycles on ``est_ready`` add to the latency one for one and are outside the
requirement.


Ingress and descrambling
========================

Pilots are accepted at up to one a cycle. The rules that judge a pilot's
tags, abandon a symbol and close it after the 600th pilot are given in the
interface document (section Pilots with wrong tags).

Each symbol's scrambling follows 3GPP TS 36.211, section 7.2, with the seed
of section 6.10.2.1 and the pilot offset of section 6.10.2.2. With
``N_ID`` the AREA_ID setting of the symbol's context (8 bits)::

    c_init = 2^9 * (7*(ns + 1) + l + 1) * (2*N_ID + 1) + N_ID
    x1(0) = 1, x1(1..30) = 0,   x2(i) = bit i of c_init
    x1(n + 31) = x1(n + 3) ^ x1(n)
    x2(n + 31) = x2(n + 3) ^ x2(n + 2) ^ x2(n + 1) ^ x2(n)
    c(n) = x1(n + 1600) ^ x2(n + 1600)

The largest seed, at ns = 19, l = 5 and N_ID = 255, is 38,198,527, which
fits in 26 bits. Pilot m uses the sequence pair m + 30, that is
a = c(2(m + 30)) and b = c(2(m + 30) + 1), and sa = 1 - 2a, sb = 1 - 2b.
The generator is brought forward from n = 0 to n = 1,660 by a fixed GF(2)
matrix on x2. The forwarded x1 is a constant, so the first pilot needs no
wait. The generator then steps two positions per pilot.

The descrambled sample of each chain is x multiplied by the conjugate of
the QPSK pilot and scaled by 1/sqrt(2)::

    yI = sat16(rnd(sa*xI + sb*xQ, 1))
    yQ = sat16(rnd(sa*xQ - sb*xI, 1))

The sums lie in -65,536 to 65,536, so after rounding the result lies in
-32,768 to 32,768. Only 32,768 needs the saturation. It arises when a
component of x is -32,768 and the signs line up, for example sa = sb = -1
with xI = -32,768 and xQ = -32,767 or below.

Pilot m goes to position brev(m) of pair A. Pilots 2j and 2j + 1 land at
positions brev(2j) and brev(2j) + 512, which share one word, so they are
written together in one whole-word write. A complete symbol writes all
positions brev(m) with m < 600. The other 424 positions are never written,
and the first stage of the inverse transform reads them as zero.


Transforms
==========

Memory layout
-------------

A transform array has positions 0 to 1,023, each holding a sample word.
Positions i and i + 512 (i < 512) share word i, the low 32 bits holding
position i and the high 32 bits position i + 512. Word i lives in bank
i[0] xor i[8] of its pair, at address i[8:1]. The macros have no write
mask, so all writes in the block are whole words.

Algorithm
---------

Both transforms use the transposed constant-geometry radix-2 form, with
bit-reversed input and natural output. Stage s (0 to 9) reads array X and
writes array Y in the other pair. For n = 0 to 511, with
``e = n & ~((1 << (9 - s)) - 1)`` (the top s bits of the 9-bit n)::

    a = X[2n], b = X[2n + 1]
    W = (C[e], dir * S[e])          dir = -1 forward, +1 inverse
    Tre = bI*C[e] - bQ*(dir*S[e])
    Tim = bI*(dir*S[e]) + bQ*C[e]
    Y[n]       = (sat16(rnd(aI*2^14 + Tre, r)), sat16(rnd(aQ*2^14 + Tim, r)))
    Y[n + 512] = (sat16(rnd(aI*2^14 - Tre, r)), sat16(rnd(aQ*2^14 - Tim, r)))

with r = 15 in the inverse transform and r = 14 in the forward transform.
The twiddles come from one quarter-wave table::

    Q[k] = floor(16384 * sin(2*pi*k/1024) + 0.5),   k = 0..256
    e = 0..256:    S[e] = Q[e],        C[e] = Q[256 - e]
    e = 257..511:  S[e] = Q[512 - e],  C[e] = -Q[e - 256]

The inverse transform runs its ten stages A to B, B to A and so on, and
ends in A. The forward transform starts in B and ends in B. In the first
stage of the inverse, a position whose bit-reversed index is 600 or more
is read as zero.

Scaling and value ranges
------------------------

The inverse transform scales by one half in each stage, so its result is
the inverse DFT with the factor 1/1,024. The forward transform has a gain
of one in each stage, so its result is the DFT. The two together have a
gain of one, apart from the tap mask and the descrambler's 1/sqrt(2).

- Twiddles lie in -16,384 to 16,384 (16-bit signed). The largest
  ``|C[e]| + |S[e]|`` is 23,170, at e = 127 to 129 and 383 to 385.
- Each product is at most 2^29 in magnitude. ``|Tre|`` and ``|Tim|``
  are at most 32,768 x 23,170 = 759,234,560, below 2^30.
- ``a*2^14`` is at most 2^29 in magnitude, so each butterfly sum is at most
  1,296,105,472 in magnitude and fits a 32-bit signed word exactly.
- After the shift the inverse gives at most 39,554 and the forward at most
  79,108, so both saturate.
- In the inverse a complex magnitude grows by no more than rounding and
  the twiddle's excess over one (at most 4 x 10^-5), so saturation acts
  only on inputs near full scale. The descrambled samples have a magnitude
  of at most about 32,768. In the forward transform a magnitude can double per
  stage, and saturation acts wherever the kept taps add up beyond full
  scale.

Schedule and memory accesses
----------------------------

Each chain has two butterflies, which take n and n + 256 (n = 0 to 255) in
the same cycle. They read words 2n and 2n + 1 of the source pair, which lie
in banks n[7] and not n[7] at address n[7:0]. Butterfly n takes the low
halves and butterfly n + 256 the high halves. They write word n
= {Y[n + 512], Y[n]} to bank n[0] at address {0, n[7:1]}, and word n + 256
= {Y[n + 768], Y[n + 256]} to bank not n[0] at address {1, n[7:1]}. No bank
sees two accesses in one cycle. Both
chains use the same addresses and twiddles in the same cycle. A stage may
start reading once the previous stage's last write has landed.


Denoiser and noise floor
========================

The denoise pass reads the taps d = 0 to 1,023 of the inverse result in
delay order (natural order in pair A), both chains in step, one tap a
cycle.

Profile
-------

The tap power is summed over the chains::

    p(d) = min(h0I^2 + h0Q^2 + h1I^2 + h1Q^2, 2^32 - 1)

With ``CHAINS`` = 1 only chain 0's terms enter. The sum reaches 2^32 only
when all four components are -32,768, which is the one case the clamp
changes. The profile P holds 1,024 taps of 32 bits in ``prof_ram``, tap d
in word d >> 2 at bits 32(d & 3) + 31 to 32(d & 3). The pass reads one
profile word and writes one back every four cycles. After any restart the
profile is not valid, and the first pass loads it without averaging::

    not valid:  P'(d) = p(d)
    valid:      P'(d) = P(d) + floor((p(d) - P(d)) / 2^alpha)

with alpha = DENOISE.ALPHA (0 to 7). The difference is an exact 33-bit
signed value and the division is an arithmetic shift. P'(d) lies between
P(d) and p(d), so it fits 32 bits unsigned. P' is written back, and after
the pass the profile is valid.

Noise floor
-----------

::

    x(d) = min(P'(d) >> q, 2^21 - 1)       q = DENOISE.XSHIFT (0 to 15)
    N(-1) = 0
    N(d) = N(d - 1) + x(d) - (N(d - 1) >> s)       s = DENOISE.S (4 to 7)
    keep tap d  if  16 * x(d) > T * (N(d - 1) >> s)    T = DENOISE.THRESH

N is 28 bits and cannot overflow. Let X = 2^21 - 1 and
B = 2^(21 + s) - 1. The step ``f(N) = N - (N >> s) + x`` does not decrease
as N grows, because N >> s grows by at most one when N grows by one. So if
N <= B, then f(N) <= f(B) with x = X, and::

    f(B) = (2^(21+s) - 1) - (2^21 - 1) + (2^21 - 1) = B

Since N(-1) = 0 <= B, all N(d) are at most B, which is at most 2^28 - 1
for s up to 7. N also stays at or above zero, because N - (N >> s) >= 0.
The result always lies in 0 to 2^28 - 1, so the three-term sum can be
formed modulo 2^28 (in carry-save form, for example) and is still exact. The
compare takes 25 bits on the left and 29 bits on the right (T at most 255,
N >> s at most 2^21 - 1).

The recursion completes in one cycle, from x registered. The default
XSHIFT of 11 maps the full 32-bit profile onto 21 bits without clamping.
Its registers form one placement cluster beside ``prof_ram``. The loop is
expected to be the block's tightest path and to need SLVT cells. Its slack at
the slow corner, with OCV, and the skew between its registers are to be
measured on the routed design.

The recursion's report times every path that ends at the 28 level registers
and at ``keep``, from any start, at SS with OCV. The paths from the shift
select ``s_q``, the registered x and the enable share less of the clock tree
than the self-loop, so they have less common-clock credit.

.. list-table::
   :header-rows: 1

   * - layout
     - into the level registers
     - self-loop
     - into ``keep``
     - skew, launch and capture registers
   * - release 1.0 (709 ps)
     - +77.9 ps (``s_q[1]``)
     - +88.4 ps
     - +189.4 ps
     - 12.2 ps over 147
   * - release 1.1 (709 ps)
     - +76.9 ps (``s_q[1]``)
     - +88.4 ps
     - +80.3 ps
     - 12.2 ps over 148
   * - release 1.2 (625 ps)
     - +39.7 ps (``s_q[0]``)
     - +41.2 ps
     - +33.8 ps
     - 16.6 ps over 155

Run record 018 gives the correction of releases 1.0 and 1.1, whose earlier
report timed the unit's own paths only and named the self-loop; run record 022
gives release 1.2.

Mask
----

A kept tap is written unchanged to pair B at position brev(d), and any
other tap as zero. Taps 2j and 2j + 1 go to positions brev(2j) and
brev(2j) + 512 and are written together, so each word of pair B is
written once. Both chains apply the same mask.

From release 1.1, DENOISE.KEEP_ALL in the symbol's context keeps every
tap, whatever the compare gives. The override acts on the keep decision
itself, so it is registered with it (the register ``keep`` of the noise
floor) and the write data of pair B stay one register away from the
settings. The noise floor and the profile are formed as before.

The mask step counts the taps that it keeps, 0 to 1,024, and copies the
count to TAPS_KEPT as the pass ends (``done``), with VALID set. The count
starts from zero at each pass start. A core reset clears TAPS_KEPT, and
nothing else does. The interface document (section Registers) gives when a
read sees which symbol's count.

KEEP_ALL and TAPS_KEPT are read back through a small register of their own
in the register file. It is loaded in the cycle that loads the read data
register, and the two are ORed on the way to the bridge's held data. The
read multiplexer of release 1.0 is left as it was, so the ECO adds no logic
to its paths, which are among the core clock's tighter ones.


Doppler estimator
=================

Let H_t(c, m) be the forward result at position m < 600 of chain c, in
pair B. The history memory holds H of the last three RS symbols. The pass
correlates H_t with the same chain's H of the predecessor on the same
pilot grid, at a lag L set by t's RS position and available only if t's
depth (section Restarts and symbol context) reaches L:

- (even, 2) uses lag 1 if depth >= 1,
- (odd, 4) uses lag 2 if depth >= 2,
- (odd, 0) uses lag 3 if depth >= 3.

A predecessor on the other grid is not used. Its pilots sit half a
pilot spacing (15 kHz) away, and a midpoint there would read delay spread
as Doppler (a static path at 5 us already lowers the ratio to 0.89).
With these lags an isolated MBSFN subframe, whose depths are 0, 1 and 2,
still gets a Doppler decision at (odd, 4). With a lag L, over both chains
and m = 0 to 599::

    C = sum(aI*bI + aQ*bQ),  P = sum(aI^2 + aQ^2),  a = H_t, b = H_(t-L)
    Cs = C >> 16,  Ps = P >> 16          (arithmetic shifts)
    below_i = (Cs * 2^15 < TH_L[i] * Ps)  for i = 0..14
    class = number of i with below_i

TH_L[i] are the 15 unsigned Q1.15 thresholds of lag L. Each term is at most
2^31 in magnitude and there are 1,200 of them, so C fits 43 bits signed and
P 42 bits unsigned. Cs takes 27 bits and Ps 26, and the compare fits
43 bits signed. With thresholds falling in i, a higher class means a
lower correlation and a higher Doppler. Each lag has its own threshold set,
because the correlation at a given Doppler falls faster at a longer lag.
The first zero of the correlation bounds the usable range, at about
1,150 Hz for lag 1, 570 Hz for lag 2 and 380 Hz for lag 3.

After a decision the block keeps class_last = class and sets class_valid.
Without a lag the class is class_last if class_valid is set, and else
DOPPLER.DEFAULT_CLASS, and class_last takes that class. class_valid is
cleared by a core reset and by a restart from CTRL.RESTART, and by no other
restart, so the class carries across gaps between MBSFN subframes.


Wiener interpolation and output
===============================

For each target symbol of t, at offset o = l' - l from t's symbol l, one
sweep sends k = 0 to 1,199 in order, both chains in the same beat, tagged
with the target's {ns, l'} and k. The weights come from ``wien_ram`` at
word address {class[3:0], depth[1:0], o[1:0]}, one word per target, with
w_j = bits 16j + 15 to 16j of the word (signed Q1.14, j = 0 to 3).

For j = 0 to 3, symbol t - j lies on grid g_j, and G_j(k) is taken from
H_(t-j) as follows:

- if k - g_j is even, G_j(k) = H_(t-j)((k - g_j)/2),
- else G_j(k) is the midpoint of the pilots at k - 1 and k + 1, that is
  rnd(H(mL) + H(mR), 1) for each component, with mL = (k - 1 - g_j)/2
  and mR = mL + 1,
- an edge subcarrier with one neighbour (k = 1,199 on grid 0, k = 0 on
  grid 1) copies that neighbour.

The midpoint's sum lies in -65,536 to 65,534, so it fits 16 bits after
rounding. For j greater than the depth the datapath forces both w_j and
G_j to zero, whatever the memories hold, so stale or never-written history
cannot reach an estimate, not even as an unknown in simulation. Each
component of the estimate is::

    est = sat16(rnd(w0*G0 + w1*G1 + w2*G2 + w3*G3, 14))

The weights are real, so I and Q are filtered separately. Each product is
at most 2^30 in magnitude and the sum fits 34 bits signed. The filter is
causal because the equalizer holds only two symbols.

H_t comes from pair B and H_(t-j) from the history memory. Each chain has
two 256x128 history banks. Estimate m of the symbol in slot v (0 to 2)
lies in word L = 150v + (m >> 2), bank L[8], address L[7:0], at bits
32(m & 3) + 31 to 32(m & 3). Three slots fill 450 of the 512 words. If t
writes slot v then t - j lies in slot (v - j) mod 3. During the last sweep
H_t overwrites H_(t-3) in slot v, each word after the sweep's last read of
it, and the slot advances by one for the next symbol.


Restarts and symbol context
===========================

Depth is the number of valid older RS symbols behind t (0 to 3). At each
symbol's first accepted pilot the block restarts if any of these holds:

- it is the first symbol since a core reset,
- a tag error occurred since the previous first pilot,
- it is not the direct successor of the previous accepted symbol (a
  non-MBSFN subframe came between, for example),
- its AREA_ID differs from the previous symbol's,
- more than GAP_LIMIT core cycles have passed since the previous symbol's
  first pilot (the counter saturates at 2^24 - 1),
- CTRL.RESTART was written since the previous first pilot.

A restart sets depth to 0 and marks the profile not valid. Otherwise depth
is min(previous depth + 1, 3). The default GAP_LIMIT of 2^21 cycles
(1.49 ms) lies well above the 1/3 ms between RS symbols of consecutive
subframes and catches a skipped frame that arrives with successor tags. A
symbol abandoned for a tag error still counts as the previous symbol for
the successor, area and gap checks, and the pending tag error restarts the
next one in any case.

Every symbol carries its own context, made of the active settings at its
first pilot, its depth and its class. The settings that span several
registers take effect only through COMMIT, and the copy waits while a
symbol is between its first pilot and the end of its Doppler pass, so a
symbol never sees half of an update. The ingress seeds its scrambling and
the gap check is made at the edge that takes the first pilot, one edge
before the sequencer takes the rest of the context. Both take the values
that stand after that edge, so a symbol whose first pilot meets the copy
takes the new set whole. At most one symbol is inside that window at a
time, because the next first pilot needs ``pilot_ready``, which rises only
at the previous symbol's last sweep. The output pass uses only the depth
and class, which the sequencer holds for the symbol.


Resets
======

Each domain has its own reset, ``core_rst_n`` and ``cfg_rst_n``, active
low. Each is asserted asynchronously at its port and released through a
two-flop synchronizer in its own domain. In ``scan_mode`` the
synchronizers are bypassed and each reset follows its port.

A core reset alone does the following:

- ``pilot_ready`` and ``est_valid`` fall at once, and no transfer happens
  on either link until the reset has been released,
- the symbols in flight are dropped, with no further estimates,
- depth, class_valid, profile-valid and the pending restart flags are
  cleared, so the next symbol restarts,
- the registers return to their reset values,
- memory contents are kept but not trusted. History and profile are
  masked by the restart. A word being written as the reset asserts may be
  damaged, so software writes the Wiener table again after a core reset,
- a register access that has not been acknowledged is performed again
  once the core is up, and ``cfg_ack`` does not rise while ``core_rst_n``
  is low.

The register bridge keeps a core-up flag in two ``cfg_clk`` flops, cleared
asynchronously by ``core_rst_n`` and released two ``cfg_clk`` edges after
it. Its fall is asynchronous to ``cfg_clk``, so the flag enters the
bridge at two registers only. A copy of it drives the launch, retry and
drop decisions, and the acknowledge register alone decides, at the edge
that would raise ``cfg_ack``, whether the ack rises. Every other register
follows these two, so no decision at an edge is split. The bridge raises
the request level only while the copy is high. If it finds the copy low at
an edge while an access is out or about to go out, it holds the request
level low, waits until the copy is high and it has seen the done level
low, and then launches the same access. If the flag is already low at the
edge that would raise ``cfg_ack``, the ack stays low and the access is
launched in the same way. The core performs it after its reset, and
``cfg_ack`` rises only on the done of that access. The request level
falls at the edge that raises ``cfg_ack``, so a core reset after that edge
finds no request and an acknowledged access is not repeated.

In function mode the flag is high from the second ``cfg_clk`` edge after
``core_rst_n`` rises and its copy from the third. For an access held
across the reset, or raised during it, the bridge leaves its wait at the
fourth edge and raises the request level at the fifth, and ``cfg_ack``
rises no earlier than the eighth, since the done level takes two edges
through its synchronizer and the ack one more. In ``scan_mode`` the flag
bypasses its flops, as the reset synchronizers do, and follows
``core_rst_n``, so each of these steps comes exactly two edges sooner.

A configuration reset alone clears ``cfg_ack`` at once, and the
configuration-side state, ``cfg_rdata`` and the request level to the core
at its first ``cfg_clk`` edge. The core domain runs on. An access that the
core has already taken is performed once, and the configuration side waits
for the done level to fall before it takes the next access. The interface
document gives the outcome of each reset against each transfer.

Minimum length
--------------

Each reset must be held for at least 40 ns, four ``cfg_clk`` cycles.

- Core reset. The core must not leave reset while the request level of an
  interrupted access is still high, or it would perform that access once
  more before the bridge launches it again. The copy of the core-up flag
  goes low at the first ``cfg_clk`` edge after the assertion, or at the
  second if the assertion falls inside the first edge's setup window. The
  bridge holds the request level low from the next edge, which is at most
  20 ns and a setup time after the assertion. A request level raised
  while the copy was still high falls there too. The core's synchronizer
  sees the drop after a further 0.709 ns of path and two ``core_clk``
  edges, so the request is gone about 23 ns after the assertion. The
  core's own reset synchronizer adds two ``core_clk`` edges after the
  release, so a reset of 40 ns leaves about 18 ns to spare. A request
  launched after the reset waits for the copy, which rises only after the
  core has left its reset. The done level falls within two
  ``core_clk`` edges of the assertion and stays low until the relaunched
  access completes, so the bridge, which relaunches only after it has seen
  done low, cannot take a stale done. In the core, 40 ns is
  56 ``core_clk`` cycles. The first edge after an asynchronous assertion
  may meet the reset inside the setup window, and a gated register needs
  one more edge for its gate to open, so all core registers are cleared
  from the third edge on, long before the end.
- Configuration reset. The request level is cleared at the first
  ``cfg_clk`` edge of the reset, about 10 ns after the assertion at most.
  The core sees it low within three ``core_clk`` cycles (2.1 ns) and
  finishes an access that it has taken within a further ten or so (with the
  wait for a free memory cycle), so done falls within about 20 ns. The
  reset's four periods and the two edges of its own release still leave
  done low for at least three ``cfg_clk`` edges before the configuration
  side runs again, so its done synchronizer holds the true level. The
  configuration-side registers also get at least three edges inside the
  reset, enough from any start state.

Both resets together need no more, since each clears its own domain and
the longer of the two derivations above holds for both.


Clocks and constraints
======================

The mode ``func`` times ``core_clk`` at 0.709 ns and ``cfg_clk`` at 10 ns.
The two are asynchronous and are timed apart, and each crossing has a
bounded ``set_max_delay`` with a written reason. Setup uncertainty is
21 ps, hold uncertainty 8 ps, and a 5% OCV derate applies to all paths.
Inputs are driven by a BUFx4_ASAP7_75t_L and outputs drive 10 fF.

Port budgets
------------

The demodulator and the equalizer sit on the same balanced ``core_clk``
tree, so port delays are taken against the mean clock arrival at the
block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - left inside
     - derivation
   * - ``pilot_*`` inputs, ``est_ready``
     - 280 ps
     - about 400 ps
     - 709 - 280 - 21 = 408 ps to the first register's setup
   * - ``est_*`` outputs, ``pilot_ready``
     - 355 ps
     - about 330 ps
     - 709 - 355 - 21 = 333 ps from the register's clock pin
   * - ``cfg_*``
     - 4.5 ns each way
     - about 5.5 ns
     - on ``cfg_clk``

A port register whose clock arrives away from the mean loses that
difference from its budget, up to half the skew. For this reason the
``pilot_`` and ``est_`` outputs come straight from a register (only
``pilot_ready`` and ``est_valid`` pass one gate with the reset), and both
ready inputs are taken by skid buffers. ``cfg_req``, ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` go only to ``cfg_clk`` registers, and ``cfg_ack`` and
``cfg_rdata`` come from them.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - crossing
     - bound
     - reason
   * - request level, ``cfg_clk`` flop to core synchronizer
     - 0.709 ns
     - keeps the synchronizer's resolution time
   * - done level, core flop to ``cfg_clk`` synchronizer
     - 0.709 ns
     - as above
   * - captured ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` to the core
     - 5 ns
     - loaded one ``cfg_clk`` period (10 ns) before the request level
       rises, and sampled by the core at least two ``core_clk`` edges
       after it arrives
   * - core read data to the ``cfg_clk`` capture register
     - 5 ns
     - loaded no later than the edge that raises done, and captured at
       least one ``cfg_clk`` period after done reaches the synchronizer
   * - reset ports to the reset synchronizers' asynchronous clears
     - 0.709 ns
     - bounds how fast an assertion takes hold, since the release is
       synchronized. In function mode the bound reaches only the clears.
       The core-up flag that one of them clears enters the bridge at two
       ``cfg_clk`` registers

The mode ``shift`` runs both clocks at 10 ns from the tester, holds
``scan_mode`` and ``scan_en`` high by case analysis, and gives the scan
ports 40% of the period each way.


Floorplan
=========

Size
----

The core is a rectangle at 3:2, wider than tall, at 63% utilization
(cells, taps and macros over the core area). The macros are fixed:

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - count
     - area (um2)
   * - ``xf_ram``, ``wien_ram``
     - fakeram_256x64
     - 16.72 x 42
     - 9
     - 6,320
   * - ``hist_ram``, ``prof_ram``
     - fakeram_256x128
     - 16.72 x 84
     - 5
     - 7,022
   * - total
     -
     -
     - 14
     - 13,342

The macro area is 9 x 16.72 x 42 + 5 x 16.72 x 84 = 13,342 um2. The plan
takes about 11,000 um2 of cells (84,000 cells at about 0.13 um2 each), so
the core area is (11,000 + 13,342) / 0.63 = 38,640 um2, or about
240 x 160 um at 3:2.

The core size was set from the first synthesis at full size, which gave
67,392 cells with 10,777 um2 of cell area. With about 550 um2 of tap cells
and the scan flops' larger area, the core came to 246.24 x 164.16 um
(40,423 um2) on the placement grid of 2.16 um, for 62.8% utilization (run
record "First synthesis at full size").

Since RTL freeze the outline is fixed, because the integrator plans the
chip around it. The flow settings give these figures, and the floorplan
stage no longer derives them from the netlist:

.. list-table::
   :header-rows: 1

   * - item
     - frozen figure
   * - die
     - 250.56 x 168.48 um (42,214 um2), origin at 0, 0
   * - core
     - 246.24 x 164.16 um, 2.16 um inside the die on every side
   * - macros
     - the lower-left corner and orientation of each of the 14, in the
       flow settings' macro table (placement below)
   * - pins
     - the first pin of each edge (west at y = 92.40 um, east at
       y = 51.36 um, south at x = 149.12 um), then every 0.192 um in the
       frozen pin order of the interface document

The floorplan stage estimates the utilization of each new netlist in the
frozen core, with flops counted at their scan twins' area and the taps'
share included. It stops with an error above 65%, the planned 63% plus two
points of netlist growth, which keeps the placement density of 68% in
reach. It never resizes the core. The floorplan check compares the die and
every macro's corner with the frozen figures.

The first synthesis also settles ``CHAINS``. It takes whichever of 1 and 2
gives a count nearer 84,000, and a count over about 110,000 sets it to 1.
At 67,392 cells ``CHAINS`` = 2 is the nearer value, since one chain keeps
the shared units but removes about half of the datapath, so ``CHAINS``
stays 2. The one-chain derivative of release 1.4 was synthesized later
with ``CHAINS`` = 1 (section "One-chain derivative (release 1.4)").

Placement
---------

Data flows west to east. The SRAM signal pins lie along one long side of
each macro (on M4), and the macros block M1 to M4 only, so M5 to M7 pass
over them.

- West edge, middle: the ``pilot_`` pins, ingress and the Gold generator.
- West zone (x up to about 105 um): each chain's four transform macros
  stand in a row along its edge, chain 0 north and chain 1 south, flush
  with the core edge and mirrored in pairs so that two macros share one pin
  channel. A row of four is 67 um of macros plus two channels. The
  butterflies fill the band between the rows, 160 - 2 x 42 = 76 um high.
- Middle (x from about 105 to 163 um): ``prof_ram`` on the north edge with the
  denoiser and the noise-floor cluster below it, ``wien_ram`` on the south
  edge beside the register bridge, and between them both Doppler units,
  the twiddle tables and the sequencer.
- East zone: the four history macros in one row along the north edge, as
  two mirrored pairs (67 um of macros and two channels, about 77 um). Two
  84 um macros cannot stand one above the other in 160 um. Both
  interpolators and the egress lie below the row, and the ``est_`` pins on
  the lower half of the east edge.
- South edge, in the gaps between macros: ``cfg_`` ports, both clocks,
  both resets and the ``scan_`` ports.

``prof_ram`` and ``wien_ram`` serve both chains, so their connections to
each chain's half pass through one extra register stage at each end. The
pipeline allowances of the cycle budget include it.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins (``CHAINS`` = 2)
   * - west, middle
     - ``pilot_``
     - 85
   * - east, lower half
     - ``est_``
     - 85
   * - south
     - ``cfg_`` (83), clocks and resets (4), ``scan_`` (34)
     - 121

Hold repair on the 1,356 SRAM inputs (9 x 75 + 5 x 139, less the 14 clock
pins) adds buffers beside the pin channels that the cell count leaves out.
The plan reserves room for 1,500 to 4,000 of them. The number is to be
measured after the first clock tree.


Power grid
==========

Signals route on M1 to M7. M8 and M9 carry only the power mesh, which joins
the standard-cell rails through straps on M5 to M7 and reaches the SRAMs'
M4 power pins through macro grids over each macro. Static IR drop is at
most 3% per rail, 18.9 mV at 0.63 V for VDD and for VSS alike. For the
analysis a 256x64 macro draws 3 mW and a 256x128 5 mW, 52 mW for all 14.
The logic's share is to be measured from the activity of the run
``workload``. The strap pitch follows from the first IR analysis.


Clock tree
==========

``core_clk`` enters at the middle of the south edge. The tree keeps
insertion delay at or under 380 ps and skew at or under 60 ps over all
sinks, SRAM clock pins included, so that it balances with the demodulator
and the equalizer. With 5% OCV the part of the tree that a launch and a
capture do not share costs up to 10% of its delay in setup margin, 33 ps at
330 ps, so the tree branches late.

The SRAM clock pins arrive with the registers, inside the registers' own
arrival window, and not early on purpose. Early SRAM clocks would help only
the read side, which has slack to spare at both corners, and would cost the
write side, whose hold at the SRAM inputs is the tightest hold group of the
block (the SRAMs ask for 50 ps of hold). On the layout of commit 5982424 the
read paths had +403 ps of setup slack at SS and +140 ps of hold slack at FF,
while the write side had +96 ps of setup and +7.2 ps of hold.

Each unit's clock gate feeds a branch of one to three thousand registers.
Before the tree is built, every gate that clocks 64 registers or more moves
to the middle of its registers, so that its branch starts beside its group
(the placer had left the transform's gate 105 um away from its registers).
The tree is then built with a skew target of 30 ps at the builder's own
corner, which leaves room for routing and the ECO within the 60 ps limit at
SS. ``cfg_clk`` drives about a hundred registers near the south edge and is
held to the same limits. The own clock check measures insertion and skew
over all sinks at each corner on the routed layout. On the released layout
(run record "Clock tree for the floorplan") it gives:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion
     - skew, all sinks
     - skew, registers
   * - SS
     - 283.7 ps
     - 25.9 ps
     - 24.9 ps
   * - TT
     - 207.7 ps
     - 19.6 ps
     - 19.6 ps
   * - FF
     - 164.6 ps
     - 17.9 ps
     - 17.9 ps

The earliest SRAM clock pin arrives 1.0 ps before the earliest register at
SS, against 18.9 ps before the tree was built this way.


Scan and clock gating
=====================

Each unit has a clock gate (ICGx1_ASAP7_75t_L) on its activity enable, and
synthesis adds gates on register groups. All gates open on ``scan_en``.
All flip-flops are scan flops on 16 chains whose lengths differ by
at most one. The chains are stitched by location after the first global
placement, with a lockup latch wherever a chain passes from one clock to
the other. The chain length follows from the flop count of the first
synthesis and is to be measured. ``scan_out`` is tied low in the RTL and
``scan_in`` unread, until the stitching connects them.


Cells and threshold voltages
============================

LVT is the main flavour and has no limit. SLVT stays at or under 35% of
cells, for standby leakage, and is used only on paths that miss in LVT,
chiefly the noise-floor loop and the butterflies' SRAM read paths. The
share is to be measured after routing.

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells, both chains
     - synthesized
     - placed
   * - butterflies (4) and twiddle tables
     - 26,000
     - 14,981
     - 14,989
   * - transform memory interfaces
     - 5,000
     - 5,065
     - 5,055
   * - ingress and Gold generator
     - 2,500
     - 2,160
     - 2,378
   * - denoiser and noise floor
     - 5,500
     - 6,402
     - 6,474
   * - Doppler
     - 11,500
     - 10,020
     - 10,202
   * - interpolators and history interfaces
     - 23,500
     - 20,543
     - 21,139
   * - registers, bridge, sequencer, egress
     - 7,000
     - 6,205
     - 6,124
   * - clock gates and logic shared between units
     - 3,000
     - 1,442
     - 1,372
   * - buffers, clock tree and tie cells of the layout
     -
     -
     - 11,583
   * - total
     - about 84,000
     - 66,818
     - 79,316

The unit rows sum to about 81,000 planned cells. The rest of the planned
84,000 was left for clock gates, synchronizers and the logic that synthesis
adds.

The measured columns count the netlist and the layout of the first passing
sign-off at ``CHAINS`` = 2 (run record "Worst paths and cells by unit on
the signed-off layout"). Registers, SRAMs and the RTL's clock gates keep
their unit's name through synthesis, and the anonymous logic is counted
with the unit whose registers it feeds. The placed column counts the
router's restructured logic with its unit. Fill, tap cells and the SRAMs
are left out.

Synthesis gave 17,200 cells (20%) fewer than planned, and most of the gap
lies in the butterflies, at about 3,550 cells each. In the RTL each output
part of a butterfly's complex product is a single carry-save tree of 18
rows, whose Booth digits are recoded once from the twiddle in the transform
engine for all four butterflies, and one product serves both the sum and
the difference. The Doppler unit, 1,500 cells under its plan, tests its
15 thresholds one a cycle through a single multiplier, as the cycle budget
allows. The interpolators share their weights' Booth
digits between the chains in the same way as the butterflies, and about
1,970 of each chain's 8,600 interpolator cells are registers. The denoiser
is the one row above its plan, by 900 cells, and its pipelined square sum
alone holds 534 registers. The other unit rows lie within 15% of the plan,
and clock gates and shared logic take half of the 3,000 cells left for
them.

The layout adds 12,498 cells (19%). Of its 6,765 hold buffers, 821 lead to
SRAM inputs, fewer than the 1,500 to 4,000 that the floorplan leaves room
for, while 4,140 lead to scan inputs (203 of them to other inputs too),
where a flop shifts into its neighbour with a capture clock about 25 ps
later at FF. The rest are 3,373 repair buffers, 833 clock-tree buffers,
284 port buffers, 327 tie cells, one lockup latch and 915 cells more from
restructured logic (2,024 cells in place of 1,109).


Verification
============

A bit-exact model of this document comes before the RTL. The self-checking
testbench is written from this document and the interface document by an
author other than the RTL's, and checks each estimate against the model.
It prints two figures:

- ``rs_latency_cycles``, the largest over the RS symbols of the run
  ``workload`` of the cycles from a symbol's last accepted pilot to the
  last accepted estimate of its output pass, with ``est_ready`` high
  (at most 17,000),
- ``est_bubble_cycles``, the cycles inside a sweep with ``est_ready`` high
  and ``est_valid`` low (zero).

The planned runs are ``workload``, ``stall``, ``tags``, ``restart``,
``regs``, ``doppler``, ``extreme``, ``core_reset``, ``cfg_reset``,
``reset_min`` and ``reset_xfer``, and release 1.1 adds ``keep_taps`` for
KEEP_ALL and TAPS_KEPT. Each run is selected by ``+test=NAME``.
Besides the testbench, a short four-state simulation checks that no
control output is unknown after reset, and a scan shift simulation passes
a pattern through every chain. The design review lists which run covers
which case. Figures of the runs are kept in the run records.

RTL freeze
----------

The RTL is frozen at commit 562a35f, the last change to ``rtl/``, after the
bench, coverage (99.5% of lines, 98.5% of branches) and the mutant bars
(27 of 30 and 18 of 20) passed on it, and with it the pin order given in
the interface document, section Pin order. From here on an RTL change needs
a reason from a report, a review or a failing test, and is recorded with
that reason in the run records.

One change followed, at commit acb9482. The equivalence proof had to take
the reference as don't-care where it held x, and one source was the
read-back of the threshold table, whose odd-word index could pass the end
of its 15 words. The table is padded with a zero word that is never
returned, so read data, ports and pin order are unchanged, and the proof
now runs with every x of the reference left free.

Release 1.1 ECO
---------------

Release 1.1 adds DENOISE.KEEP_ALL and TAPS_KEPT as an ECO on release 1.0's
routed layout. The released RTL stays frozen. The RTL, model, bench and
case changes are patches in ``eco/``, which make applies to a copy, and
the bench adds the run ``keep_taps``. The ECO stage takes the changed
cones from a synthesis of the patched copy into release 1.0's final
database. A cone is changed where an endpoint's function differs: a
register's next state (its clock gates' enables included), an SRAM input
or an output. Registers keep their names, and new registers join the scan
chains and the leaves of the clock tree. Outline, ports, pins, pin order
and the place of every start cell are frozen, and the ECO has a sign-off
configuration of its own with the same limits. Run record "Release 1.1:
functional ECO on the release layout" gives the method, the goals and the
figures.

Release 1.2: 1.6 GHz grade
--------------------------

Release 1.2 is release 1.1's function implemented again with ``core_clk``
at 0.625 ns, as a drop-in for release 1.0 and 1.1: the same die, pins, pin
order and LEF. It is a new implementation from release 1.1's sources
(synthesis at the new period, floorplan, placement, scan, clock tree,
routing and the ECO stage on the routed database), not an ECO. Every limit
holds as above except the core clock's period, and the SRAM power for IR
analysis scales with the access rate (3.4 mW per 256x64 and 5.7 mW per
256x128).

Release 1.3 is the same grade laid out again with the same constraints and
limits. Only its flow changes: port inputs keep their own hold allowance,
the scan chains are ordered along the built clock tree, and a last stage
swaps SLVT cells back to LVT under the setup margin (release note, section
"Release 1.3").

The grade has its own constraint files for both modes. The period is set
once, and every bound that equals or follows from it is derived there.
Release 1.0's constraint files are unchanged, and each build picks its own.

.. list-table::
   :header-rows: 1

   * - constraint
     - release 1.0 and 1.1
     - grade
     - reason
   * - ``core_clk`` period in ``func``
     - 709 ps
     - 625 ps
     - the grade's clock
   * - scan ports' functional delays
     - 283.6 ps
     - 250 ps
     - 40% of the period, the same share as in shift
   * - reset ports to their clears and output gates
     - 709 ps
     - 625 ps
     - one ``core_clk`` period, so an assertion takes hold within a cycle
   * - request and done levels to their synchronizers
     - 709 ps
     - 625 ps
     - one ``core_clk`` period keeps the synchronizer's resolution time
   * - lockup latch of chain 15 to ``core_clk`` (shift)
     - 709 ps
     - 625 ps
     - one functional period only keeps the wire short
   * - held command and read data
     - 5 ns
     - 5 ns
     - follow the ``cfg_clk`` period, which the grade keeps

The port budgets shrink with the period. A core input leaves
625 - 280 - 21 = 324 ps to the first register's setup, and a core output
has 625 - 355 - 21 = 249 ps from its register's clock pin. The noise-floor
loop keeps the common-clock credit of its own registers, but the paths
into the level registers and ``keep`` from the shift select, the
registered x and the enable have none. The recursion's report covers
every path that ends at those 29 registers, from any start. Run records
"1.6 GHz grade" give the trial synthesis, the layouts and the figures.

Test inputs
-----------

Each run reads two files from ``tests/cases/NAME/``, written by the model's
case generator. Every line is one 128-bit word in hexadecimal.

``events.hex`` holds the stimulus in order. Bits 127:124 give the kind.

===== ================ =====================================================
kind  event            fields
===== ================ =====================================================
0     end
1     pilot beat       123:108 idle cycles before the beat, 107 last pilot
                       of a symbol, 106:99 symbol tag, 98:88 subcarrier,
                       63:0 data (chain 1 in 63:32)
2     register write   79:64 address, 31:0 data
3     register read    79:64 address, 63:32 mask, 31:0 expected data
4     idle             31:0 core cycles without pilots
5     drain            wait until every estimate listed so far is received
6     core reset       31:0 length in ns
7     cfg reset        31:0 length in ns
8     both resets      31:0 length in ns
===== ================ =====================================================

A register access completes (``cfg_ack`` seen, ``cfg_req`` dropped,
``cfg_ack`` low again) before the next event starts.

``expect.hex`` holds one estimate a line: 127:120 segment, 119 last
estimate of an RS symbol's output pass, 118 first estimate of a sweep,
117 last estimate of a sweep, 106:99 symbol tag, 98:88 subcarrier and
63:0 data. The segment advances at every core reset. At that point the
estimates still expected from earlier segments are dropped, because the
symbol in flight is discarded, and those received before the reset must
have matched in order.


One-chain derivative (release 1.4)
==================================

A modem may also be built from instances with ``CHAINS`` = 1, four of them
for four receive antennas, each with the throughput of one chain of the
two-chain block. The derivative ``chest_1ch`` is release 1.1's function
with the top's parameter ``CHAINS`` set to 1, and its top module is still
``chest``. Its sources are a copy of
release 1.1's patched sources, and the one RTL change is that parameter.
It is laid out at 1.41 GHz in an outline, pins, pin order and abstract of
its own, with eight SRAMs, and has its own sign-off configuration with the
limits of the two-chain block. Every limit and constraint of this
specification holds for it unchanged. Releases 1.0, 1.1 and 1.3 are not
changed by it.

The layout flow is release 1.0's, with the derivative's settings read
after release 1.0's. They switch on the steps that release 1.3 added: the
hold allowance by input class, the re-stitch of the scan chains along the
built tree, the ECO stage's move of hold delay off setup-critical tails
and the leakage recovery stage. Figures of the layout that are not given
below are set by the first full pass.

Function at one chain
---------------------

Only chain 0 exists. Ingress, both transforms, the mask and the Wiener
interpolation work on it as on each chain of the two-chain block, and
``pilot_data`` and ``est_data`` carry one sample word. The sequencer, the
passes and the cycle budget are unchanged, cycle for cycle. This includes
the extra register stage at each end of the connections to ``prof_ram``
and ``wien_ram``, which stays although the two memories now serve a
single chain.

The profile and the Doppler sums keep their form, with one chain's terms
only. In the RTL the square sum of the denoiser and the two dot products
of the Doppler unit take 2 x ``CHAINS`` products a tap or a pilot, the I
and Q parts of each chain, so at one chain they take two. No shift or
scale depends on that count, and the model at one chain computes the
same sums.

- The tap power is ``p(d) = h0I^2 + h0Q^2``, at most 2^31, so the clamp at
  2^32 - 1 never acts. The profile, and PROF_DATA, is one antenna's tap
  power averaged over RS symbols by DENOISE.ALPHA as before. For the same
  signal at each antenna it is about half the two-chain profile.
- With the default XSHIFT of 11, x(d) is at most 2^20, so the top bit of
  x is not used. An XSHIFT of 10 maps one chain's range onto the 21 bits.
- C and P sum 600 terms instead of 1,200. ``|C|`` and P are at most
  600 x 2^31, so C fits 42 bits signed and P 41 bits unsigned, and Cs and
  Ps take 26 and 25 bits. The accumulators keep their width and the shift
  by 16 is unchanged.

DENOISE.THRESH compares a tap with a floor formed from the same profile,
and TH_LAG1 to TH_LAG3 compare C with P of the same sums. Both are ratios,
so the register settings keep their meaning for one antenna. Each ratio
rests on half as many terms as at two chains, however, so the tap mask and
the class vary more from symbol to symbol for the same channel, and
settings tuned on a two-chain block should be checked again at one chain.

The ID register reads 0x4348_0001. The derivative is to be checked by the
testbench against the model run with one chain.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - use
     - macro
     - size (um)
     - count
     - area (um2)
   * - ``xf_ram_0`` to ``xf_ram_3``
     - transform pairs A and B
     - fakeram_256x64
     - 16.72 x 42.0
     - 4
     - 2,809.0
   * - ``wien_ram``
     - Wiener table
     - fakeram_256x64
     - 16.72 x 42.0
     - 1
     - 702.2
   * - ``hist_ram_0``, ``hist_ram_1``
     - history
     - fakeram_256x128
     - 16.72 x 84.0
     - 2
     - 2,809.0
   * - ``prof_ram``
     - profile
     - fakeram_256x128
     - 16.72 x 84.0
     - 1
     - 1,404.5
   * - total
     -
     -
     -
     - 8
     - 7,724.6

The sizes are those of the kit's abstracts, so the macros take
5 x 702.24 + 3 x 1,404.48 = 7,724.6 um2. For IR analysis they draw 30 mW
(5 x 3 + 3 x 5 mW), against 52 mW in the two-chain block. Hold repair
has 784 SRAM inputs to serve (5 x 75 + 3 x 139, less the 8 clock pins).

Ports
-----

The ports are those of ``module chest`` at ``CHAINS`` = 1, in its order.
``pilot_data`` and ``est_data`` are 32 bits, and all other ports are as in
release 1.0 (interface document, sections Ports and Pin order of the
one-chain derivative).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins (``CHAINS`` = 1)
   * - west
     - ``pilot_``
     - 53
   * - east, below the history pair
     - ``est_``
     - 53
   * - south
     - ``cfg_`` (83), clocks and resets (4), ``scan_`` (34)
     - 121
   * - total
     -
     - 227

Outline and floorplan
---------------------

The outline follows from the first synthesis at one chain (run record 029)
in the same way as release 1.0's. Synthesis gave 41,422 cells of
6,599.7 um2 (Liberty area), among them 10,023 flip-flops and 420 clock
gates, with 7.8% of the cells SLVT. With every flop at its scan twin's
abstract size the cells take 7,329.9 um2. The plan had expected about
45,000 cells, or about 36,000 after release 1.0's under-run of 20%.

The core is a rectangle at 3:2 with 63% utilization (cells, taps and
macros over the core area). The taps take 0.216% of the rows that the
macros leave, so the core area A follows from
0.63 A = 7,329.9 + 7,724.6 + 0.00216 (A - 7,724.6)::

    A = (7,329.9 + 7,724.6 x (1 - 0.00216)) / (0.63 - 0.00216)
      = 23,952 um2, or 189.6 x 126.4 um at 3:2

On release 1.0's grid of 2.16 um (8 rows, 40 sites and 45 M4 tracks) the
nearest core is 88 x 58 steps, 190.08 x 125.28 um (aspect 1.517), at
63.4%. The floorplan stage measured 63.6% with the taps placed. The
outline is fixed from here on:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 194.40 x 129.60 um (25,194.2 um2, against 42,214.3 um2 for
       release 1.0), origin at 0, 0
   * - core
     - 190.08 x 125.28 um, 2.16 um inside the die on every side
       (x 2.16 to 192.24 um, y 2.16 to 127.44 um)
   * - macros
     - the lower-left corners and orientations below, with a halo of
       1.08 um
   * - pins
     - the first pin of each edge and a range per edge (interface
       document, section Pin order of the one-chain derivative)

A core 125.28 um tall cannot stack an 84 um macro over a 42 um one, since
84 + 42 = 126 um, so no 256x64 macro stands in the column of a 256x128
macro. Two 42 um macros fit one above the other, 88.3 um with all four
halos as the floorplan check counts them, and leave 39.12 um of rows
between their halos. Data flows west to east along the north edge. R0 puts
a macro's pins on its west side and MY on its east side.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - x (um)
     - y (um)
     - edge
   * - ``xf_ram_0``
     - MY
     - 2.160
     - 85.440
     - north
   * - ``xf_ram_1``
     - R0
     - 36.160
     - 85.440
     - north
   * - ``xf_ram_2``
     - MY
     - 52.880
     - 85.440
     - north
   * - ``xf_ram_3``
     - R0
     - 86.880
     - 85.440
     - north
   * - ``prof_ram``
     - R0
     - 124.800
     - 43.440
     - north
   * - ``hist_ram_0``
     - MY
     - 141.520
     - 43.440
     - north
   * - ``hist_ram_1``
     - R0
     - 175.520
     - 43.440
     - north
   * - ``wien_ram``
     - MY
     - 60.000
     - 2.160
     - south

- West zone: the four transform macros in one row along the north edge,
  flush with the west edge, from 2.16 to 103.60 um, as two mirrored pairs
  that each face a pin channel of 17.28 um. The ``pilot_`` pins sit at
  the middle of the west edge, with ingress and the Gold generator beside
  them and the butterflies below the row.
- Middle: ``prof_ram`` on the north edge, back to back with the history
  pair. Its pin channel runs from the transform row at 103.60 um to the
  macro, and the denoiser and the noise-floor cluster lie in the 41.3 um
  of rows below it.
- East zone: the history pair, mirrored, on the north edge and flush with
  the east edge. Both interpolators and the egress lie below it, and the
  ``est_`` pins below its halo, which starts at 42.36 um.
- South edge: ``wien_ram`` under the transform row at x = 60.00 um, in no
  column of an 84 um macro, facing east. The Doppler unit, the twiddle
  tables, the sequencer and the register bridge lie around it, and the
  south pins start east of its halo (77.80 um).

The floorplan check tests every pin against its edge's range, and every
pair of macros on opposite edges that share an x range against the core
height with their halos (design review, section One-chain derivative
plan).

Power grid
----------

The grid keeps release 1.0's layers, widths and pitches on the new
outline: M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 at 10.8 um, and
the M8 and M9 mesh of 1.6 um straps at 21.6 um. We derived this from the
power density, since the static drop of a mesh fed at its top straps
grows with the current per unit area and with the square of the strap
pitch:

- Release 1.0 draws 121.8 mW over its 40,423 um2 core at the sign-off's
  workload (3.01 mW per 1,000 um2) and dropped 1.19%.
- The derivative draws about 58% of that power (eight SRAMs
  against 14, half the per-chain logic) over 59% of the core area, so the
  density, and with the same pitch the drop, stays about the same. The
  first full pass gave 70.0 mW over 23,813 um2 (2.94 mW per 1,000 um2)
  and 1.23%.
- The 3% limit would allow a wider pitch, but the straps take few
  tracks (M7 carries 5% of the signal wire and routed without
  violations), and the drop left to the top level shrinks with every
  point the block takes. We keep the pitch, so the block takes 8.6 of the
  18.9 mV per rail.

On this outline, with the core at 2.16 um and the mesh's offset of 4.0 um
from the core's edge, VSS and VDD straps alternate 2.64 um apart. M9 has
9 pairs across the width (VSS at x = 6.16 + 21.6k um, VDD 2.64 um east of
each) and M8 6 pairs up the height (VSS at y = 6.16 + 21.6k um). The
last VDD strap lies 12.80 um from the east and north die edges. A top
level that places the block with its origin on a multiple of 21.6 um from
its own strap origin finds the straps on its own pitch. The integration
notes give the strap table.

Clocking
--------

``core_clk`` enters the south edge as its first pin at x = 82.08 um, 15 um
west of the die's middle and beside the register bridge. The tree is built
as release 1.0's (section Clock tree), with its limits for both clocks
over all sinks, the eight SRAM clock pins included, and with every tree
pin's slew at most 60 ps. Port inputs keep a hold allowance of 8 ps in the
flow's repair and every other endpoint 2.5 ps, as in release 1.3.
The layout of release 1.5 gives an insertion of 251.4 ps and a skew of
39.8 ps at SS over all sinks, the same in both modes (run record 036;
release 1.4's layout: 252.2 and 34.0 ps).

Scan
----

At placement 10,018 scan flops stand on the 16 chains, 626 or 627 a chain.
The six flops of the reset synchronizers and the core-up flag are not
scanned. Chain 15 starts with the 89 ``cfg_clk`` flops and passes to
``core_clk`` through its lockup latch. The tree stage stitches the chains
again along the built tree, as in release 1.3, and writes the one chain
report that the floorplan check, the scan shift simulation and the chain
order check read.
