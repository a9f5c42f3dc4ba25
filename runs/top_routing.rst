Top routing and sign-off
========================

Runs 14 to 34 take the top from its placement to a routed database, a GDS
and whole sign-off runs. Each run is ``make gds-top`` (or the stages up to
the one named) on the committed flow of its day, with the routed partition
of run8 in all eight places. Slack in the first table is the flow's own at
SS with 5% OCV: on the global routes for the global-route columns, and on
extracted wires for the routed ones. Sign-off's figures are in the second
table.

.. list-table:: Global routes and detailed routing
   :header-rows: 1

   * - Run
     - Change
     - Setup before / after the route repair (ps)
     - Hold (ps)
     - Overflow (tracks)
     - Router violations
   * - run12
     - (placed top of the last session)
     - -74.8 / -41.0
     - +29.4, ideal clocks
     - 43
     - not routed
   * - run14
     - trunk built first, SRAM off row 1's clock pin height
     - -94.9 / -86.2
     - +1.9
     - 6
     - not routed
   * - run17
     - RTL: M2 choice in M1, marker copy for the slot table, refresh
       match a cycle early; root muxes on kit cells
     - -71.4 / +4.8
     - +10.6
     - 129
     - not routed
   * - run18
     - SRAM against the east column, its pins' channel 3.6 um
     - -104.0 / repair taken back
     - +10.0
     - 0 first, 144 after hold repair
     - not routed
   * - run20
     - repairs leave crosstalk alone; repair kept with a few tracks more
     - -89.6 / -18.4
     - +8.3
     - 2
     - not routed
   * - run23
     - hold buffers routed incrementally, M6 and M7 reserve 5%
     - -89.6 / +1.9
     - +3.0
     - 1
     - not routed
   * - run25
     - no reserve on M7
     - -87.8 / +7.6
     - +10.3
     - 0
     - 3,608 partition pins without access
   * - run26
     - partitions on the M4 track grid
     - -114.8 / -68.2
     - +10.2
     - 0
     - 41
   * - run27
     - SRAM pins on M4 tracks
     - -90.4 / +6.2, then +13.3 extracted
     - +10.8, then +10.7 extracted
     - 0
     - 3 at the ``dsp_clk`` pin
   * - run30
     - partition rows 120 nm apart, SRAM 10 sites off the east column,
       ``dsp_clk`` pin on track, trunk rule without double width, sample
       driver nets renamed, stronger scan enable tree, port buffers kept,
       driven test clock to the hclk mux
     - -83.0 / +2.6, then -5.7 extracted
     - +10.1, then +11.1 extracted
     - 0
     - 0
   * - run31
     - scan enable tree repaired on the global routes, ECO stage on the
       routed database
     - -116.2 / +0.1, then +9.8 after the ECO
     - +2.5, then +10.6
     - 0
     - 0
   * - run32
     - shift-mode hold ECO stage (nothing to repair)
     - as run31
     - +10.3 in shift at FF
     - 0
     - 0
   * - run34
     - scan enable cells fixed in size, nets open to the repair
     - -116.2 / +1.1, then +2.9 after the ECO
     - +10.2, then +11.1
     - 0
     - 0

The placement is sensitive to small changes. Moving the SRAM by one row
(run26) took the global-route slack before repair from -87.8 ps to
-114.8 ps, and after repair from +7.6 ps to -68.2 ps, for the same netlist.
Each judgement above is therefore on one placement, and a gain of under
20 ps says little.

Causes and fixes
----------------

The global-route overflow of run12 sat in the spine beside the two-port
SRAM, whose pins all face west. Centred in the 12 um spine it left them a
1.8 um channel. Against the east column the channel is 3.6 um, and the
overflow of the first global route fell to none (run18). Flush against the
column, though, it shut the router out of eleven pins of ``u_sc6`` behind
it, so it now stands 10 sites (0.54 um) from the column (run30).

The repair on the global routes was taken back in run18 because the
place-and-route tool's electrical repair buffered about 4,800 nets into or
over the partitions against crosstalk, which no limit asks for. With that
off it adds about a hundred buffers. Its guard then kept a repair that
gained 94 ps for one track of incremental overflow (run20), and the hold
buffers are routed incrementally after a kept repair, since routes made
again from scratch ended one or two tracks over on M7 where the trunk's
branch passes the SRAM's north edge.

The first detailed route stopped at once: the partitions stood on the row
grid, and their M4 pins lay between the top's M4 tracks. Each partition
now starts on a multiple of 48 nm. Abutted 24 nm apart, the partitions'
abstracts broke the M4 and M5 spacing rule, so the rows stand 120 nm apart,
and the core gained two rows (die 193.32 x 291.06 um). The SRAM's pins
needed the same (run27), and the ``dsp_clk`` pin was 48 nm wide on M5,
which allows 24 nm, and off its track.

Sign-off of run27 found what the flow's own reports did not:

* Each east-sample driver and its net had one name, which the sign-off
  netlist reader refused, so 1,028 nets had no parasitics.
* 157 pins were over the 320 ps slew limit at SS, on the scan enable tree
  (BUFx4 leaves of 32 loads) and at the root mux's select inverter, which
  the placer had left in the middle of the spine.
* 17 inputs had lost their port buffer to setup repair.
* In shift, hold missed by up to 147 ps between the dsp and hclk sides.
  Repair had strung a BUFx2 and a BUFx3 along scan_clk's 290 um way to the
  hclk mux, which made the hclk registers 340 ps late.

Run30 mends all four, and sign-off of run30 leaves one setup endpoint
0.7 ps short and 19 pins over the slew limit on the scan enable tree,
whose root now drives its branches over the whole die with 1.1 ns of slew.
Run31 repairs that tree electrically on the global routes and adds an ECO
stage on the routed database, which takes the fill out, repairs setup
towards a 20 ps margin and hold, and fills and routes again. Run32 adds a
shift-mode hold ECO with the fast corner alone, which found nothing to
repair.

The whole sign-off run of run32 (commit bd74c5e) met timing in both modes
at every corner, and found the tree's leaves sized down to BUFx2 by the
repair that run31 had opened them to, with 82 SE pins over the slew limit
at SS. The flow's own timer reads 156 ps at the worst of those pins where
sign-off reads 500 ps, so the flow did not see them. Run34 keeps the tree's
cells fixed in size and opens only its nets.

.. code-block:: text

   signoff run signoff/tracker_top.toml (run32, commit bd74c5e)
   setup  func  SS +15.8 ps  TT +120.1 ps  FF +155.6 ps
   hold   func  SS +36.0 ps  TT +20.1 ps   FF +10.4 ps
   setup  shift SS +5.27 ns  TT +5.50 ns   FF +5.62 ns
   hold   shift SS +26.8 ps  TT +11.3 ps   FF +9.6 ps
   fail slew/func/SS: 82 pins over; worst u_master_loop.write_word[23]/SE
        0.5 ns (at most 0.32)
   fail endpoints/func: 32 endpoints are unconstrained: scan_out[0] ...
   ir: worst drop 1.31% of VDD, 1.30% of VSS

The run's verdict was SIGNOFF FAIL. The pending list of commit bd74c5e
still held the rows written for the unplaced top, and sign-off fails each
row whose items now pass (antenna, placement, grid, structure, equiv,
routing, macros, corners, lvs, crossings, power, ir, gatesim, rtl, clocks,
exceptions, sdc, drc, levels, record). Beyond those, only the slew and the
unconstrained endpoints above missed. The deck ran on 120 of the die's 600
windows and found no marker in the rules that it judges. It reported
87,841 markers in 14 rules that stock blocks break too (via enclosure by
the next metal, V5.M6.AUX.2 above all, and spacing of local interconnect
beside cells), which it does not judge. LVS traced the GDS's metal to the
cells' and partitions' pins, since the kit has no LVS deck.

Run34 (commit a577b7f) keeps the scan enable cells at size. A sign-off run
of every group but drc and the RTL-only ones (``--only``, so no verdict)
passed all of them but the 32 unconstrained endpoints, with its stale
pending rows failing as in run32. No pin is over the slew limit there.
Its partition check stayed open only because that run's build had written
its own copy of the partition's GDS, which no partition run had judged.

.. code-block:: text

   signoff run signoff/tracker_top.toml --only ... (run34, commit a577b7f)
   setup  func  SS +8.3 ps   TT +119.9 ps  FF +153.2 ps
   hold   func  SS +35.6 ps  TT +19.7 ps   FF +10.3 ps
   setup  shift SS +5.27 ns  TT +5.50 ns   FF +5.62 ns
   hold   shift SS +23.0 ps  TT +7.8 ps    FF +6.4 ps
   max_slew: no violation in either mode at any corner

The 32 unconstrained endpoints are the top's ports behind the partitions'
scan outputs. The partition's views are written with the func constraints,
in which ``scan_en`` holds those outputs at 0, so the views carry no arc to
them and the top can time neither mode's path out of a partition chain.
The flat check times them with the partition's netlist in place, and they
pass there in shift (setup +5.15 ns, hold +24.3 ps at SS). Views written
without the enable held would give the top those arcs.

The project's own checks on run32 (``make check-clock``,
``check-flat-timing``, ``check-utilization``, ``check-slvt``, scan shift
and four-state runs of the final netlists):

.. code-block:: text

   tracker_top check: insertion-tracker_top pass 457.2ps 595.0ps
   tracker_top check: skew-hierarchy pass 84.0ps 100.0ps
   tracker_top check: gate-spread pass 4.0ps 25.0ps
   tracker_top check: utilization-tracker_top pass 46.0% 52%
   check: slvt-tracker_top pass 23.8% 35%
   tracker_top check: flat-func-slow-setup pass 9.6ps 0ps
   tracker_top check: flat-func-fast-hold pass 10.9ps 0ps
   tracker_top check: flat-shift-slow-hold pass 24.3ps 0ps
   tracker_top check: flat-shift-fast-hold FAIL -3.8ps 0ps

The flat check's shift-mode miss is on seven marker capture registers'
D pins at FF. These are scan flops, whose D is not captured in shift, and
the top's own timing on the partition's views meets them by 10.3 ps. In
the flat read the port delays count from the mean clock arrival over every
register, the partitions' included, which lies earlier than the top's own
mean (247.5 against 265.0 ps at FF), so the inputs leave less hold in hand
there. This record first said later; the cause and the fix are in
``outline_closure.rst``.

Shift mode
----------

In shift both roots take ``scan_clk``. The hclk tree has under a hundred
registers, and with a plain wire to its mux they were clocked about 250 ps
before the dsp side at SS, which broke hold into the dsp side's
synchronizers and at the AHB outputs. The test clock now reaches the hclk
mux through a BUFx12f at the pin, on the clock layers and kept from
repair, and twelve BUFx2 cells. On run30's clock stage the hclk registers'
median arrival was 378 ps with ten cells against 433 ps on the dsp side,
and two more cells close most of that. The stage after the tree repairs
shift-mode hold with the shift constraints (551 buffers in run30).

The flat check (``make check-flat-timing``) first showed that the root
muxes, which synthesis had built from an OA222 with each clock on two
inputs, gave the early and late clock paths different arcs (up to 54 ps at
SS) with nothing credited back. The muxes are now an inverter and an AO22
from the kit, each clock on one input.
