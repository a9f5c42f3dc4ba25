Interface and behaviour
=======================

This document states what is seen at the ports and registers of ``tracker_top``
and of its subcarrier partition ``tracker_sc``, cycle by cycle. The reference
model and the testbenches are written from it, and where it is silent the RTL
is free. Arithmetic is two's complement throughout. ``asr(x, n)`` is an
arithmetic right shift (floor division by 2^n), ``sat<N>(x)`` clamps to the
range of an N-bit signed number and ``wrap<N>(x)`` keeps the low N bits.

It describes release 1.3, which is release 1.1's design with the AHB
crossing's held words unreset. Release 1.1 changes one output, ``crx_lock``,
and adds one register, LOCK_LOST at offset 0x024 (section "Lock indication of
the live leaf"). Where a rule of release 1.0's design differs, both are given
and marked; every other rule holds for both. The withdrawn releases 1.0 to 1.2
do not meet the reset rules of section "AHB-Lite slave and crossings".

Speed grades
------------

Release 1.2 adds a second grade of release 1.1's design, the 1.125 GHz grade
``fast``, for a 4.5 GBd subcarrier. Beside the grade of releases 1.0 and
1.1 (``dsp_clk`` and the gated clocks at 1.0625 GHz, a period of 941 ps),
it runs ``dsp_clk`` and every gated clock at 1.125 GHz (a period of at most
888.9 ps; the grade is timed at 888 ps). ``hclk`` (400 MHz) and
``scan_clk`` are the same in both. Every rule of this document holds for
both grades cycle for cycle: the ports, registers and their offsets, reset
values, cycle counts, latency and restore bounds, the outlines and the pin
positions are the same, so a rule counted in cycles takes 5.6% less time in
the grade ``fast``. The grades differ in their clock, their symbol rate and
their timing views, which the integration notes list.

Cycle numbering
---------------

All logic on ``dsp_clk`` (the gated clocks ``gclk_top`` and ``gclk_sc*`` run
at the same rate and phase) is described in cycles. Edge n is the rising edge
that ends cycle n, and a register "at edge n" holds its new value during cycle
n+1.

After ``dsp_rst_n`` rises, the logic leaves reset at the third rising edge of
``dsp_clk``. Cycle 0 is the cycle that begins there. In cycle 0 every register
holds its reset value. Port inputs present in cycle 0 are captured at edge 0,
so a marker in the first cycle after reset is accepted like any other. The top's
own logic and the partitions leave reset at the same edge, because each group's
reset comes from the same synchronizer through one register of its own.

Latency bounds are counted from the edge that captures the input in the
block's edge register (edge 0 of that count). A count from port to port is one
more, since an output launched at edge n is seen at the port during cycle n+1.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``dsp_clk``
     - in
     - 1
     -
     - main clock, 1.0625 GHz
   * - ``dsp_rst_n``
     - in
     - 1
     - async
     - reset of the dsp domain, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 400 MHz, asynchronous to ``dsp_clk``
   * - ``hclk_rst_n``
     - in
     - 1
     - async
     - reset of the AHB domain, active low
   * - ``smp_data``
     - in
     - 2048
     - dsp
     - samples, 256 bits per subcarrier
   * - ``smp_valid``
     - in
     - 8
     - dsp
     - one per subcarrier, samples of this cycle are valid
   * - ``mrk_valid``
     - in
     - 8
     - dsp
     - burst marker present on subcarrier s
   * - ``mrk_start``
     - in
     - 8
     - dsp
     - 1: burst start, 0: burst end
   * - ``mrk_leaf``
     - in
     - 56
     - dsp
     - leaf ID, 7 bits per subcarrier (``mrk_leaf[7s+6:7s]``)
   * - ``cmd_delay``
     - out
     - 192
     - dsp
     - delay command, 24 bits per subcarrier (``cmd_delay[24s+23:24s]``),
       unsigned. One LSB is 2^-24 of a symbol period, so the command wraps
       once per symbol. It is the delay that the demultiplexer puts on the
       subcarrier's signal, so a rise of one LSB moves each sample 2^-24
       symbol periods earlier in the symbol. Positive timing errors, which
       the Gardner detector gives for samples taken after the symbol
       centre, raise it.
   * - ``cmd_freq``
     - out
     - 192
     - dsp
     - frequency command, 24 bits per subcarrier, signed. One LSB is 2^-24
       of the symbol rate (253.3 Hz at 4.25 GBd), 2^-8 of an LSB of the
       frequency detector's ``f_err``. It is the frequency offset that the
       demultiplexer removes, so it rotates the subcarrier's samples by
       -2 pi ``cmd_freq`` / 2^24 radians from one symbol to the next.
       Positive frequency errors, which the frequency detector gives when
       the phase of the samples advances from one symbol to the next,
       raise it.
   * - ``crx_lock``
     - out
     - 8
     - dsp
     - the leaf that is live on subcarrier s is locked (release 1.0: the leaf
       loaded in partition s is locked)
   * - ``crx_freq``
     - out
     - 152
     - dsp
     - frequency for carrier recovery, 19 bits per subcarrier, signed. It
       is bits 23:5 of the subcarrier's ``cmd_freq``, so one LSB is 2^-19
       of the symbol rate and the sign is the same.
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz, used when ``test_mode`` is 1
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` at both clock roots and holds the reset
       synchronizers' asynchronous inputs inactive
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - 36
     - scan_clk
     - chains 4s to 4s+3 belong to partition s, chains 32 to 35 to the top

Subcarrier s occupies ``smp_data[256s+255:256s]``. Inside a subcarrier,
polarization X is bits 127:0 and Y bits 255:128. Sample k (0 to 7) of a
polarization is at bits 16k+15:16k of that half, with I in the low byte and Q
in the high byte, each a signed 8-bit number. Samples are two per symbol:
even k are the symbol (on-time) samples and odd k the transition samples.

Functional outputs are registered. ``scan_out`` is tied low in the RTL and
driven by the scan chains once they are stitched.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - the partition's gated clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered in the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4 each
     - the partition's four chains
   * - ``smp_data``, ``smp_valid``
     - in
     - 256, 1
     - the subcarrier's samples, straight from the top's ports
   * - ``ctx_cmd[1:0]``
     - in
     - 2
     - context command: 0 none, 1 start, 2 end, 3 flush
   * - ``ctx_leaf[6:0]``
     - in
     - 7
     - leaf of a start command
   * - ``mst_valid``, ``mst_leaf[6:0]``
     - in
     - 1, 7
     - the master loop has just updated this leaf
   * - ``err_valid``, ``err_leaf[6:0]``
     - out
     - 1, 7
     - detector errors of this cycle are valid, and their leaf
   * - ``err_timing[15:0]``, ``err_freq[15:0]``
     - out
     - 16 each
     - timing and frequency errors
   * - ``dif_valid``, ``dif_leaf[6:0]``
     - out
     - 1, 7
     - a leaf's differential state is loaded, and which
   * - ``dif_delay[15:0]``, ``dif_freq[15:0]``
     - out
     - 16 each
     - differential delay and frequency
   * - ``cfg_dif_kp[3:0]``, ``cfg_dif_kt[3:0]``, ``cfg_dif_kf[3:0]``,
       ``cfg_skew_shift[3:0]``, ``cfg_lock_thresh[11:0]``,
       ``cfg_lock_count[7:0]``
     - in
     -
     - loop configuration (see DIF_LOOP and LOCK)
   * - ``sts_symbols[31:0]``
     - out
     - 32
     - symbols tracked per polarization, wrapping
   * - ``sts_lock``
     - out
     - 1
     - loaded leaf is locked
   * - ``sts_skew[15:0]``
     - out
     - 16
     - skew estimate of the loaded leaf

All partition outputs are registered in the partition. The ``ctx_`` and
``mst_`` inputs are registered in the partition before use. ``cfg_`` inputs
come from registers in the top and are used directly.

Normal operation
----------------

A leaf's burst on subcarrier s starts with a marker (``mrk_valid`` and
``mrk_start`` high, with its leaf ID) in the cycle of its first sample, and
ends with an end marker (``mrk_valid`` high, ``mrk_start`` low) in the cycle
after its last sample. A start marker on a subcarrier that already carries a
burst ends that burst and starts the new one in the same cycle. Samples count
only while a burst is live and ``smp_valid`` is high.

Each partition turns its samples into a timing error (Gardner detector) and a
frequency error (differential phase through a CORDIC) every cycle. The errors
drive the partition's own differential loops, which hold per-leaf differential
state, and go to the top tagged with their leaf. The top sums each leaf's
errors over its subcarriers and serves the leaf once every eight cycles in the
master loop, whose state (phase, frequency, gain) is kept per leaf in the
two-port SRAM. The command of subcarrier s is the master state of its leaf
plus the partition's differential state.

Partition datapath
------------------

Edge register and front end
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At edge e the front end captures ``smp_data`` and ``smp_valid`` (stage S0).
The ``ctx_`` command that belongs to the same cycle's marker arrives one cycle
later and is registered at edge e+1 (stage 1), where it meets the sample's
products. The input-side leaf register ``in_leaf`` and flag ``in_live`` are
worked out from the registered command during cycle e+2, and the registers
themselves update at edge e+2:

=========== ====================================== ===========================
ctx_cmd     ``in_live``, ``in_leaf`` after         tag of the sample at stage 1
=========== ====================================== ===========================
start (1)   1, ``ctx_leaf``                        ``ctx_leaf``, live
end (2)     0, unchanged                           not live
flush (3)   0, unchanged                           not live
none (0)    unchanged                              ``in_leaf``, ``in_live``
=========== ====================================== ===========================

The sample is valid at stage 1 (``v1``) when it was valid at S0 and its tag is
live. ``sts_symbols`` adds 4 at edge e+2 when ``v1`` is 1. The tag, the
command and ``v1`` travel with the sample's results to stage 5.

History registers ``h6`` and ``h7`` (per polarization) hold samples 6 and 7 of
the last cycle in which ``smp_valid`` was 1 at S0; they load at every such
edge, across burst boundaries, and reset to zero.

Gardner timing detector
~~~~~~~~~~~~~~~~~~~~~~~

Per polarization, the symbol samples are ``o(-1) = h6``, ``o(0) = s0``,
``o(1) = s2``, ``o(2) = s4``, ``o(3) = s6`` and the transition samples
``m(0) = h7``, ``m(1) = s1``, ``m(2) = s3``, ``m(3) = s5``. For j from 0 to
``TED_SYMBOLS`` - 1 (a package parameter, 2 to 4):

``g(j) = I(m(j)) * (I(o(j)) - I(o(j-1))) + Q(m(j)) * (Q(o(j)) - Q(o(j-1)))``

The timing error is ``t_err = sat16(asr(sum over both polarizations and j of
g(j), 4))``. Below 4 symbols the detector uses only the first ``TED_SYMBOLS``
pairs, so its gain and the loop bandwidth fall in proportion.

Frequency detector
~~~~~~~~~~~~~~~~~~

For j from 0 to 3 and both polarizations, ``d(j) = o(j) * conj(o(j-1))``:

``re(j) = I(o(j)) I(o(j-1)) + Q(o(j)) Q(o(j-1))``,
``im(j) = Q(o(j)) I(o(j-1)) - I(o(j)) Q(o(j-1))``.

``X`` and ``Y`` are the sums of the eight ``re`` and eight ``im`` terms (20-bit
signed). A vectoring CORDIC gives their angle in units of pi/32768:

1. If ``X`` < 0: ``x = -X``, ``y = -Y``, ``z = +32768`` when ``Y`` >= 0 and
   ``-32768`` otherwise. Else ``x = X``, ``y = Y``, ``z = 0``. ``x``, ``y``
   are 22-bit signed and ``z`` 18-bit signed.
2. For i from 0 to 7, with ``A = (8192, 4836, 2555, 1297, 651, 326, 163, 81)``:
   if ``y`` >= 0 then ``x, y, z = x + asr(y, i), y - asr(x, i), z + A(i)``,
   else ``x, y, z = x - asr(y, i), y + asr(x, i), z - A(i)``.
3. ``f_err = wrap16(z)``.

Pipeline
~~~~~~~~

Products are registered at edge e+1, sums at e+2, the CORDIC runs over edges
e+3 (pre-rotation and steps 0, 1), e+4 (steps 2 to 4) and e+5 (steps 5 to 7).
``t_err`` is delayed to meet ``f_err`` at stage 5 (edge e+5), with ``v5``,
``tag5`` and ``cmd5``. The loop stage updates at edge e+6 and the output
registers at edge e+7.

Differential loops and state word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loaded leaf's state is a 64-bit word:

========= ========== ===============================================
Bits      Field      Meaning
========= ========== ===============================================
19:0      ``dt``     differential delay integrator, signed
39:20     ``df``     differential frequency integrator, signed
55:40     ``skew``   skew estimate, signed
63:56     ``lock``   consecutive small-error updates, unsigned
========= ========== ===============================================

The default word, used for a leaf whose valid flag is clear, is zero.

At the loop stage (from the stage 5 registers, updating at edge e+6) the partition
first works out the effective leaf:

* ``newer`` is 1 when any of stages 1 to 4 holds a start or flush command.
* A start at stage 5 with ``newer`` at 0 is a swap. If a leaf is
  loaded (``dif_valid``) and it equals ``tag5``, the live word is kept (no save, no load).
  Otherwise the live word, if a leaf is loaded, is saved to the SRAM at the
  loaded leaf's address and its valid flag is set, and the staged word is
  loaded with ``tag5`` as the loaded leaf.
* A start at stage 5 with ``newer`` at 1 is superseded: nothing is saved or
  loaded.
* A flush at stage 5 saves the loaded word, if any, and leaves no leaf
  loaded. It is never superseded. The word and ``dif_leaf`` keep their
  values, so ``dif_delay`` and ``dif_freq`` keep showing the last word.
* An end at stage 5 does nothing here; the leaf stays loaded.

Then, on the effective word, when ``v5`` is 1 and ``tag5`` equals the
effective loaded leaf:

* ``dt = sat20(dt + asr(t_err, kt))``, ``df = sat20(df + asr(f_err, kf))``,
  with ``kt = cfg_dif_kt`` and ``kf = cfg_dif_kf`` (t_err and f_err
  sign-extended to 20 bits).
* ``lock = min(lock + 1, 255)`` when ``|t_err|`` and ``|f_err|`` (17-bit
  magnitudes) are both below ``cfg_lock_thresh``, else 0.

Errors of any other leaf are dropped here and leave with ``err_valid`` at 0.
They include the tail of an earlier leaf and a superseded burst, unless its
leaf is the one still loaded in the partition.

The ``mst_`` inputs are registered on arrival. When the registered strobe is 1
and its leaf equals the effective loaded leaf, the skew is updated in the same
loop-stage edge from the effective word's ``dt`` (before this edge's error
update):

``skew = skew + asr(asr(dt, 4) - skew, cfg_skew_shift)`` (17-bit difference).

The output registers at edge e+7 give:

* ``err_valid``, ``err_leaf``, ``err_timing``, ``err_freq``: the errors of
  stage 5 that updated the loaded leaf.
* ``dif_valid``, ``dif_leaf``: whether and which leaf is loaded.
* ``dif_delay = sat16(asr(dt, 4) + p_t)`` and
  ``dif_freq = sat16(asr(df, 4) + p_f)``, from the word after the loop-stage
  edge, where ``p_t = asr(t_err, cfg_dif_kp)`` and ``p_f = asr(f_err,
  cfg_dif_kp)`` when the errors updated the leaf at that edge, else 0.
* ``sts_lock = dif_valid and lock >= cfg_lock_count``, ``sts_skew = skew``.

Context SRAM and valid flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition keeps one 64-bit word per leaf in its single-port SRAM
(``sram_sp_128x64``) and a valid flag per leaf in registers, cleared by reset.
A start command read ahead: in the cycle after the command is registered
(stage 1), the SRAM is read at ``ctx_leaf`` together with its valid flag; the
staging register loads the word (or the default word if the flag is clear)
one edge after the SRAM output, so a marker captured at edge e is staged at
edge e+3. A newer start overwrites the staging register.

The SRAM takes at most one access per cycle. A save happens only at a swap or
flush, and a swap only when no start or flush followed within four cycles, so
a read ahead never meets a save in the same cycle, and every read ahead comes
after the last save of its leaf. The top sends no start command in the 15
cycles after a flush, and a partition bench must keep to that too.

A leaf loaded at edge e+6 is therefore the state that the SRAM held after all
earlier saves, or the live word itself when the leaf never left. A burst one
cycle long followed by an end marker is restored, updated once and saved at
the next swap or flush. A burst shorter than five cycles that is followed at
once by another start is superseded: its samples are counted but update no
state, unless its leaf is the one still loaded in the partition. In the top
the superseded leaf still holds a slot until its subcarrier is taken over,
and each service in that time runs the master update with zero errors (the
NCO and the gear count advance, the word is written and its valid flag set).

Top datapath
------------

Marker capture and subcarrier state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The marker register captures ``mrk_valid``, ``mrk_start`` and ``mrk_leaf`` at
every edge (edge 0 of the restore count). A marker is accepted when its
subcarrier's gate state is ON (below), its ``SC_ENABLE`` bit is 1 and the
logic is out of reset.

For each subcarrier the top keeps ``sc_live`` and ``sc_leaf``, updated one
edge after the marker register: a start sets them to 1 and the leaf, an end
clears ``sc_live``. The accepted marker is also sent to partition s as
``ctx_cmd``/``ctx_leaf`` during that cycle, combinationally from the marker
register.

Slots and allocation
~~~~~~~~~~~~~~~~~~~~

The master loop serves eight slots in turn; the slot counter ``cur`` is 0 in
cycle 0 and counts up by one every cycle, wrapping at 8. Each slot k has
``slot_busy`` and ``slot_leaf``. A live leaf holds exactly one slot, which it
keeps while any of its subcarriers is live, so it is served exactly every
eight cycles. A leaf is live when some subcarrier has ``sc_live`` set with its
ID in ``sc_leaf``.

In the cycle after the marker register captures (cycle m), from the accepted
markers:

1. The subcarrier state after the markers is worked out (``sc_live'``,
   ``sc_leaf'``).
2. A busy slot is kept if its leaf is live in ``sc_live'``/``sc_leaf'``, else
   it is freed at edge m. A slot freed here is free to the requests of the
   same cycle.
3. A start marker requests a slot when its leaf holds no kept slot and no
   lower subcarrier has a start marker for the same leaf in this cycle.
4. Requests, in subcarrier order, take the free slots in order of their next
   service, beginning with slot ``cur`` itself: the first request takes the
   free slot served soonest, the next the one after, and so on. There are
   always enough free slots, since at most eight leaves are live.

A request granted slot ``cur`` is served in cycle m itself: the SRAM read
address then comes straight from the marker register. Otherwise the slot
served in cycle m is the registered one (``slot_leaf[cur]`` if
``slot_busy[cur]``), even if that leaf is being released in cycle m. The
worst wait from edge 0 to the serving cycle is 7 cycles.

Error combiner
~~~~~~~~~~~~~~

The top keeps, per subcarrier, two 20-bit accumulators ``acc_t`` and
``acc_f``. In each cycle an error from partition s is accepted when
``err_valid`` is 1, ``sc_live[s]`` is 1 and ``err_leaf`` equals
``sc_leaf[s]`` (values of that cycle). At the next edge:

* if a marker for s was accepted in this cycle, both accumulators clear;
* else if s was taken by a service in this cycle, they load the accepted
  error, or zero;
* else an accepted error is added (wrapping, which eight 16-bit errors cannot
  reach).

A service of leaf L in cycle c takes every subcarrier with ``sc_live`` and
``sc_leaf = L`` in that cycle. With N such subcarriers, the sums ``S_t`` and
``S_f`` of their accumulators and N are registered at edge c.

Master loop
~~~~~~~~~~~

The master word of a leaf, kept in ``sram_tp_128x64``:

========= ========== ==============================================
Bits      Field      Meaning
========= ========== ==============================================
23:0      ``phase``  timing NCO phase, unsigned, wraps
47:24     ``freq``   frequency, signed
63:48     ``gain``   bits 15:12 gear ``g``, bits 11:0 countdown ``n``
========= ========== ==============================================

The default word (valid flag clear) is phase 0, freq 0, ``g`` 0 and ``n``
equal to ``MST_GEAR.len``. The valid flags (128, in registers) clear on dsp
reset and set when a word is written.

A service of leaf L in cycle c:

* Cycle c (R): the read address L is presented and taken by the SRAM at edge
  c; the combiner sums and L's valid flag are registered at edge c.
* Cycle c+1 (M1): ``e_t = sat16(asr(S_t * R(N), 18))`` and
  ``e_f = sat16(asr(S_f * R(N), 18))`` with
  ``R = (0, 32768, 16384, 10923, 8192, 6554, 5461, 4681, 4096)`` for N from 0
  to 8. The SRAM word, or the default word if L's flag is clear, is
  registered with them at edge c+1.
* Cycle c+2 (M2, the NCO stage, one cycle with its context select): the word
  is replaced by a newer one still in flight for L, taken from the write stage
  (a service in cycle c-1), the first delay register (c-2) or the second
  (c-3), newest first. Then, with ``kp = min(MST_LOOP.kp + g, 31)`` and
  ``ki = min(MST_LOOP.ki + g, 31)``:

  * ``freq' = sat24(freq + asr(e_f * 256, ki))``
  * ``phase' = wrap24(phase + asr(freq, MST_LOOP.ratio) + asr(e_t * 256, kp))``
    (the old ``freq``)
  * if ``n`` > 0: ``n' = n - 1``; else if ``g`` < ``MST_LOOP.gear_max``:
    ``g' = g + 1``, ``n' = MST_GEAR.len``; else unchanged.

  The result is registered at edge c+2.
* Cycle c+3 (write stage): the word is written at L and its flag set at edge
  c+3; ``mst_valid``/``mst_leaf`` are driven to every partition; the command
  builder takes the phase and frequency. The first and second delay
  registers hold the written word during cycles c+4 and c+5.

A read in cycle c returns the SRAM content after the write at edge c-1 and
earlier; a write at edge c is not seen. A leaf can be served again one to
three cycles after a service when it is released and started afresh, which is
what the forwarding covers.

Command builder and east outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Per subcarrier the builder holds the master phase and frequency of its leaf.
In a cycle in which the write stage holds leaf L and subcarrier s has
``sc_live`` with ``sc_leaf = L``, the write stage's values replace them. Each
cycle, at the next edge:

* ``sum_delay = wrap24(phase + sext24(dif_delay))``,
  ``sum_freq = wrap24(freq + sext24(dif_freq))`` (phase and freq after the
  replacement; ``dif_`` as the partition presents it);
* one edge later the west output register loads ``cmd_delay = sum_delay``,
  ``cmd_freq = sum_freq``, and the east register loads
  ``crx_freq = sum_freq[23:5]`` and ``crx_lock`` from the lock copy, a
  register of the top that loads in the same cycle as the sums (below).

All of these are zero after reset. An idle or disabled subcarrier keeps its
last command.

In release 1.0 the lock copy loads ``sts_lock``, the lock of whichever leaf is
loaded in the partition. Between bursts, and for the first cycles of a new
burst, carrier recovery then sees the previous leaf's lock. Release 1.1
replaces this with the lock of the live leaf.

Lock indication of the live leaf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section belongs to release 1.1. For subcarrier s, in cycle c:

* ``loaded`` is 1 when ``dif_valid[s]`` is 1 and ``dif_leaf[s]`` equals
  ``sc_leaf[s]``, so the partition holds the live leaf's differential word.
* ``master`` is 1 when the builder's master values of s, after this cycle's
  replacement, belong to ``sc_leaf[s]``: the replacement is made in cycle c,
  or the master flag of s is 1.
* The live-leaf lock is ``sts_lock[s]`` and ``sc_live[s]`` and ``loaded`` and
  ``master``, all of cycle c.

The master flag of s is 0 after reset. At the end of cycle c it clears when a
start for a leaf other than ``sc_leaf[s]`` is accepted on s in cycle c, else
it sets when the builder replaces the master values of s in cycle c, else it
holds. The clear wins, because a replacement in the cycle of such a start
belongs to the leaf that is leaving.

The lock copy of s loads the live-leaf lock of cycle c at edge c, and
``crx_lock[s]`` loads the copy at edge c+1, the edge at which ``crx_freq[s]``
loads the sum of cycle c. ``crx_lock`` and ``crx_freq`` of one subcarrier
therefore change in the same port cycle, and ``crx_lock[s]`` shows the
live-leaf lock of cycle c in port cycle c+2. It is 0 after reset, between
bursts, while the gate of s is not ON (``sc_live[s]`` is 0 then), and until
both the loaded differential word and the master values are the live leaf's,
each counted from the cycle of the live-leaf lock. For example, when a gate
leaves ON at edge t, ``sc_live`` is 0 from cycle t+1 and ``crx_lock`` from
port cycle t+3. ``crx_freq`` and the commands are the same as in release 1.0.

For example, let leaf A be live and locked on subcarrier 2, and let a start
for leaf B, never seen before, be captured at edge 0. The start is accepted
in cycle 1, so ``sc_leaf[2]`` names B from cycle 2 and the master flag is 0
from cycle 2. The partition shows B in ``dif_leaf`` from cycle 8. The
live-leaf lock is therefore 0 from cycle 2, the lock copy from cycle 3 and
``crx_lock[2]`` from port cycle 4. It rises again only in a cycle in which B's
``sts_lock`` is 1 and B's master values have been written to the builder.

A burst shorter than the partition's pipeline never shows lock when the
partition has to load its leaf. The end marker of a burst clears ``sc_live``
one edge after its capture, and the partition shows a newly loaded leaf in
``dif_leaf`` only from cycle 8 after the start's capture at edge 0. A burst
of six cycles of samples or fewer (its end marker captured at edge 6 or
earlier) is therefore never live and loaded at once. A burst of seven cycles
can show lock in one port cycle, when its leaf was locked when it was loaded
and is served by cycle 5. A leaf restarted on the subcarrier where it is
still loaded, with no other leaf started there in between, keeps its word,
so it can show lock from port cycle 4 of a burst of any length.

The master flag is not cleared by an end. A leaf that ends on a subcarrier
while it stays live on another, and then starts again on the first, shows
its lock there beside the master values that this subcarrier last held,
which ``crx_freq`` also shows (as in release 1.0), until the leaf's next
service replaces them, within 8 cycles.

LOCK_LOST records, one bit per subcarrier, that a live leaf lost its lock
inside its burst. Bit s sets at edge c when all of these hold:

* the live-leaf lock of cycle c-1 was 1 (the lock copy holds 1 in cycle c),
* no start was accepted on s in cycle c-1,
* in cycle c ``sc_live[s]`` is 1 and ``loaded`` is 1, and ``sts_lock[s]`` is 0.

A loss therefore sets the bit once, at the end of the first cycle with
``sts_lock`` at 0, and it stays set until firmware clears it. A loss in the
cycle after a start for the live leaf itself (a restart while it is loaded)
is not recorded, since the second condition fails then and the lock copy is
0 in every later cycle of the loss. A burst's end,
an end followed by a restart, a leaf change, a flush and the gate leaving ON
never set it, since in each of them the leaf is no longer live and loaded, or
a start was accepted, in the cycle in which the live-leaf lock falls. A
``LOCK`` write that raises ``count`` above the loaded leaf's lock count, or a
lower ``thresh`` that the next errors exceed, drops ``sts_lock`` while the leaf
stays live and loaded, so it sets the bit like any other loss.

Latency and restore bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~

For a sample captured at edge 0:

========================================= =============
Step                                      Edge
========================================= =============
Detector results (stage 5)                5
Loop stage (differential state)           6
Partition output registers                7
Combiner accumulators                     8
Service R cycle, worst slot alignment     cycle 16 (9 at best)
Sums registered, M1, M2                   16, 17, 18
Command builder sums                      19
Command output register                   20
========================================= =============

The frequency path launches at edge 20 at worst (21 from port to port) and the
differential path at edge 9 (10 from port to port), against the bound of 22.

A marker captured at edge 0 is served in cycle 1 at best and cycle 8 at worst
(a slot wait of at most 7). The SRAM reads the master word at the end of the
serving cycle, so the restored word leaves the SRAM at edge 8 at the latest.
The partition stages the differential word at edge 3 and loads it at edge 6.
Restore time is counted to these edges, and both are within the bound of 8.

Clock gating and configuration of subcarriers
----------------------------------------------

Each partition's regional gate takes its enable from a register of the top
(reset value 1), driven by a small state machine per subcarrier:

========= ======= ========================================================
State     Enable  Behaviour
========= ======= ========================================================
ON        1       markers accepted; a 0 in ``SC_ENABLE[s]`` ends the live
                  burst in the top, sends a flush, loads 15 into a counter
                  and goes to FLUSH
FLUSH     1       markers ignored; counts down, then the enable falls and
                  the state is OFF
OFF       0       markers ignored; a 1 in ``SC_ENABLE[s]`` raises the enable,
                  loads 3 and goes to OPENING
OPENING   1       markers ignored; counts down, then ON
========= ======= ========================================================

In cycles: when the state is ON and ``SC_ENABLE[s]`` reads 0 in cycle t, the
state is FLUSH from edge t, ``sc_live[s]`` and the accumulators of s clear at
edge t, and the flush command is sent in cycle t+1. The counter holds 15 in
cycle t+1 and counts down; the enable falls at the edge that ends the cycle in
which it holds 0. OPENING likewise lasts four cycles.

A gate never closes between bursts, so a marker can always arrive with the
first sample of its burst. The gate of ``gclk_top`` is always enabled.
While a subcarrier is not ON the combiner takes nothing from it. When the
state leaves ON at edge t, the command can still change up to edge t+9 while
the samples already in the partition drain, and then holds.

Registers
---------

Every register lives in the dsp domain and is reached from AHB through the
handshake below. Addresses are byte offsets; only word accesses are allowed.
Unlisted addresses read as zero and ignore writes. Bits outside a
register's fields read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - 31:0 block identifier
     - 0x59545201
   * - 0x004
     - CTRL
     - WO
     - 0 SNAP: writing 1 copies the cycle counter and the eight symbol counters into the snapshot registers in one cycle; reads 0
     - 0
   * - 0x008
     - SC_ENABLE
     - RW
     - 7:0 subcarrier enable
     - 0x000000FF
   * - 0x00C
     - SC_STATE
     - RO
     - 7:0 gate enables, 15:8 state ON, 23:16 ``sc_live``
     - 0x0000FFFF
   * - 0x010
     - MST_LOOP
     - RW
     - 4:0 kp, 12:8 ki, 20:16 ratio, 27:24 gear_max
     - 0x04060804
   * - 0x014
     - MST_GEAR
     - RW
     - 11:0 len
     - 0x00000040
   * - 0x018
     - DIF_LOOP
     - RW
     - 3:0 kp, 7:4 kt, 11:8 kf, 15:12 skew_shift
     - 0x00004886
   * - 0x01C
     - LOCK
     - RW
     - 11:0 thresh, 23:16 count
     - 0x00200100
   * - 0x020
     - CYCLE_SNAP
     - RO
     - cycle counter snapshot
     - 0
   * - 0x024
     - LOCK_LOST
     - RW1C
     - 7:0 lock lost inside a burst, one bit per subcarrier (release 1.1;
       release 1.0 reads 0 here)
     - 0
   * - 0x040 + 4s
     - SYM_SNAP[s]
     - RO
     - ``sts_symbols`` snapshot of subcarrier s
     - 0
   * - 0x060 + 4s
     - SC_STATUS[s]
     - RO
     - 15:0 ``sts_skew``, 22:16 ``dif_leaf``, 23 ``dif_valid``, 24 ``sts_lock``
     - 0

The cycle counter is a 32-bit count of ``dsp_clk`` cycles since reset (0 in
cycle 0). A write takes effect, and a read samples, in one dsp cycle during
the handshake; the bench may not assume which. Configuration fields reach
the partitions and the master loop in the cycle after the write.

A write to LOCK_LOST clears each bit whose write data bit is 1 and leaves the
others, in the dsp cycle in which the write is performed. A bit that sets in
that cycle stays set: a set wins over a clear.

Symbols per clock are measured as the smallest, over the subcarriers, of the
change of ``SYM_SNAP[s]`` between two snapshots, divided by the change of
``CYCLE_SNAP``.

AHB-Lite slave and crossings
----------------------------

The slave accepts a transfer in an address phase with ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` high. IDLE and BUSY get a zero-wait
OKAY. A transfer with ``ahb_hsize`` other than word, or with
``ahb_haddr[1:0]`` non-zero, gets an ERROR. Otherwise the data phase waits
(``ahb_hreadyout`` low) while the request crosses to the dsp domain:

1. The slave registers address, direction and write data, and raises a
   request held until acknowledged.
2. The dsp side sees the request through a two-flop synchronizer, performs
   the access in one cycle, registers the read data and raises the
   acknowledge. A read of SYM_SNAP or SC_STATUS registers its data and
   raises the acknowledge six dsp cycles later than other accesses.
3. The slave sees the acknowledge through a two-flop synchronizer, completes
   the transfer with OKAY and read data, and drops the request.
4. The dsp side drops the acknowledge when it sees the request low. The slave
   starts no new request until it sees the acknowledge low.

Each side's handshake register resets to idle with its own domain. Each side
also sees the other domain's reset through a synchronizer, and holds its
handshake idle while it is active:

* A reset of the dsp domain alone returns every register to its reset value,
  ignores samples and markers, holds commands and east outputs at zero, and
  makes the slave answer every NONSEQ or SEQ transfer with an ERROR response
  until it ends. The slave sees the dsp side's ready flag through a two-flop
  synchronizer. The flag falls at the second rising edge of ``dsp_clk``
  after ``dsp_rst_n`` falls and rises eight dsp cycles after cycle 0, so
  ERROR responses begin within four ``hclk`` cycles of the reset and end
  within three ``hclk`` cycles after the flag rises. A transfer already
  waiting ends with ERROR, or with OKAY when its acknowledge reaches the
  slave first. Its write may have been performed either way, and an OKAY
  read returns the value read before the reset.
  Once the slave has been out of its own reset for three ``hclk`` cycles,
  a transfer whose address phase comes while it sees the flag low gets one
  wait state (``ahb_hreadyout`` low, ``ahb_hresp`` low) and then
  the two cycles of an ERROR response, and raises no request.
* A reset of the hclk domain alone restarts the slave and its handshake. The
  configuration is kept. A request that the slave has raised before the
  reset's first ``hclk`` edge is performed once, with its own address,
  direction and data, because the request words have no reset and the
  request stays high for a whole ``hclk`` cycle, longer than the dsp side
  needs to take it. A transfer whose request has not risen is not performed.
  No request is replayed or invented after the reset.

An ERROR response is two cycles: ``ahb_hresp`` high with ``ahb_hreadyout``
low, then both high. ``ahb_hreadyout`` is high and ``ahb_hresp`` low when the
slave is idle or in reset.

Resets
------

==================== ==========================================================
Reset                Effect
==================== ==========================================================
``dsp_rst_n`` alone  All dsp-domain state and the partitions, configuration
                     included, return to reset values. SRAM contents are kept
                     but every valid flag clears, so each leaf restarts from
                     its default word. Commands and east outputs are 0 from
                     the second rising edge of ``dsp_clk`` after the pin
                     falls.
``hclk_rst_n`` alone Only the AHB slave and its handshake are reset. The slave
                     looks idle from the first rising edge of ``hclk`` after
                     the pin falls, and a data phase in progress is dropped
                     there.
==================== ==========================================================

LOCK_LOST is a dsp-domain register: a dsp reset clears it, and an hclk reset
alone leaves it. The first access after a dsp reset (once its ERROR responses
have ended) reads 0 there; the first access after an hclk reset alone reads
the bits that were set before it, and any set during it.

Each reset must be held low for at least four cycles of its clock, with the
clocks running. The AHB slave leaves reset at the second rising edge of
``hclk`` after ``hclk_rst_n`` rises, and serves a transfer whose address phase
is in the cycle that begins there or later. The bus master must start no transfer before then.

No port accepts a transfer while the logic behind it is in reset: markers and
samples are ignored until cycle 0, and AHB transfers get ERROR while the dsp
domain is in reset.

Order where requests meet
-------------------------

* Eight markers in one cycle are all accepted; several start markers for one
  leaf in one cycle share one slot.
* A leaf may be live on several subcarriers and is served once per frame, with
  the errors of all of them summed and scaled by 1/N.
* A leaf that moves from one subcarrier to another in one cycle (end on one,
  start on the other) keeps its slot.
* Save and restore of one leaf in a partition: the read ahead always follows
  the leaf's last save; a leaf restarted while still loaded keeps its live word.
* AHB against the context manager: a marker is accepted only when its
  subcarrier's state is ON and its ``SC_ENABLE`` bit is 1 in that cycle, so a
  marker that meets the write that disables its subcarrier is ignored.
* Two markers on one subcarrier in one cycle are impossible by the ports.
* LOCK_LOST (release 1.1): a loss and a write of 1 to the same bit in one
  cycle leave the bit set. A ``LOCK`` write that drops a live leaf's lock
  sets the bit, since the loss happens inside the burst.
