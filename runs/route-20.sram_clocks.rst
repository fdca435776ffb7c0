route-20: SRAM read-path clock skew
===================================

Route-20 (commit c1f8ea5) is release 2.1's layout. The block has 12 SRAM ports
with read data, all A ports: six line buffers and the sum memory read 32 bits,
and the five history banks read 64 bits. The B ports of the two-port line
buffers and of the sum memory only write, so their DOUT pins carry no load.
Every DOUT bit is captured by one register.

The floorplan rule says an SRAM must not be clocked later than its capture
registers. We now measure it as the setup check takes it. For each read path
the skew is the late arrival at the SRAM clock pin (source) less the early
arrival at the capture register's clock pin (target), less the CRPR credit of
their common tree. It must not be above zero. The check times the final layout
with the func SDC, the slow Liberty and the slow SPEF (maximum RC), with
propagated clocks.

Command
-------

.. code-block:: text

   make check-sram-clocks SRAM_CLOCKS_DEF=/var/cache/verdite-b4/finish/final.def \
       SRAM_CLOCKS_SPEF=/var/cache/verdite-b4/finish/final.slow.spef

The run took 51 s with four threads, most of it reading the layout and the
parasitics. It passed.

.. code-block:: text

   SRAM clock pin                                 outputs paths    skew  source  target    crpr   slack  margin  inputs  result worst capture clock pin
   g_lane[0].u_lane.u_line_buffer.u_macro/A_CLK        32    32  -0.443   2.194   2.477   0.160   2.003   1.503   2.979  ok     g_lane[0].u_lane.read_word[6]$_DFF_P_/CLK
   g_lane[1].u_lane.u_line_buffer.u_macro/A_CLK        32    32  -0.259   2.347   2.392   0.214   1.957   1.457   4.012  ok     g_lane[1].u_lane.read_word[3]$_DFF_P_/CLK
   g_lane[2].u_lane.u_line_buffer.u_macro/A_CLK        32    32  -0.367   2.355   2.645   0.077   1.946   1.446   2.820  ok     g_lane[2].u_lane.read_word[25]$_DFF_P_/CLK
   g_lane[3].u_lane.u_line_buffer.u_macro/A_CLK        32    32  -0.217   2.342   2.482   0.077   1.881   1.381   3.696  ok     g_lane[3].u_lane.read_word[20]$_DFF_P_/CLK
   g_lane[4].u_lane.u_line_buffer.u_macro/A_CLK        32    32  -0.427   2.274   2.592   0.109   1.794   1.294   1.741  ok     g_lane[4].u_lane.read_word[11]$_DFF_P_/CLK
   g_lane[5].u_lane.u_line_buffer.u_macro/A_CLK        32    32  -0.476   2.360   2.633   0.203   2.128   1.628   3.380  ok     g_lane[5].u_lane.read_word[12]$_DFF_P_/CLK
   u_history.g_bank[0].u_bank.u_macro/A_CLK            64    64  -0.281   2.195   2.371   0.105   1.196   0.696   3.681  ok     u_history.g_bank[0].data[52]$_DFF_P_/CLK
   u_history.g_bank[1].u_bank.u_macro/A_CLK            64    64  -0.500   2.208   2.496   0.212   1.420   0.920   3.793  ok     u_history.g_bank[1].data[4]$_DFF_P_/CLK
   u_history.g_bank[2].u_bank.u_macro/A_CLK            64    64  -0.427   2.251   2.601   0.077   1.328   0.828   3.695  ok     u_history.g_bank[2].data[43]$_DFF_P_/CLK
   u_history.g_bank[3].u_bank.u_macro/A_CLK            64    64  -0.445   2.235   2.481   0.199   0.980   0.480   2.771  ok     u_history.g_bank[3].data[20]$_DFF_P_/CLK
   u_history.g_bank[4].u_bank.u_macro/A_CLK            64    64  -0.238   2.454   2.493   0.199   1.012   0.512   2.935  ok     u_history.g_bank[4].data[33]$_DFF_P_/CLK
   u_sum_memory.u_sums.u_macro/A_CLK                   32    32  -0.095   2.461   2.447   0.109   0.890   0.390   7.391  ok     u_sum_memory.stored[27]$_DFF_P_/CLK

   check_sram_clocks: every read path of 12 SRAM ports has skew at or below zero in /var/cache/verdite-b4/finish/final.def

Route-20 keeps the rule on every read path. The closest port is the sum
memory at -0.095 ns, and history bank 4 is next at -0.238 ns. The slack column
is the worst setup slack of the port's read paths, and the margin is that
slack less the +0.5 ns setup target. Every port keeps the target, and the
closest is the sum memory's read at 0.390 ns above it. The inputs column is the
worst setup slack into the same port's address, data, mask and enable pins.

As a cross-check, OpenROAD's own clock skew of each path end came out 0.280 ns
(within 0.5 ps) above the check's skew on every read path, which is the setup
uncertainty of core_clk. The worst path of bank 4 in full gives 2.4542 ns at
the SRAM clock pin, 2.4935 ns at ``data[33]``'s clock pin and 0.1985 ns of
clock reconvergence pessimism, which is -0.238 ns.

Against the old basis
---------------------

The clock tree stage used to compare the late arrival at the SRAM clock pin
with the earliest early arrival among the capture registers, with no CRPR
credit. Its last report on route-20 (``sram_clocks.rpt`` of the stage) has two
ports late, bank 4 by 0.243 ns and lane 1 by 0.042 ns. The table puts that
report beside the new basis on the same tree (the stage's database timed on
its placement estimates in the slow func scene) and both bases on the final
layout. All figures are in ns.

.. list-table::
   :header-rows: 1

   * - SRAM port
     - clock tree stage, old basis
     - clock tree stage, new basis
     - final, old basis
     - final, new basis
   * - lane 0 line buffer
     - -0.083
     - -0.250
     - -0.283
     - -0.443
   * - lane 1 line buffer
     - +0.042
     - -0.180
     - -0.045
     - -0.259
   * - lane 2 line buffer
     - -0.158
     - -0.236
     - -0.290
     - -0.367
   * - lane 3 line buffer
     - -0.105
     - -0.183
     - -0.140
     - -0.217
   * - lane 4 line buffer
     - -0.209
     - -0.321
     - -0.318
     - -0.427
   * - lane 5 line buffer
     - -0.043
     - -0.243
     - -0.273
     - -0.476
   * - history bank 0
     - -0.088
     - -0.199
     - -0.176
     - -0.281
   * - history bank 1
     - -0.150
     - -0.367
     - -0.288
     - -0.500
   * - history bank 2
     - -0.117
     - -0.195
     - -0.350
     - -0.427
   * - history bank 3
     - -0.039
     - -0.239
     - -0.246
     - -0.445
   * - history bank 4
     - +0.243
     - +0.043
     - -0.039
     - -0.238
   * - sum memory
     - -0.032
     - -0.143
     - +0.014
     - -0.095

The CRPR credit is 0.077 to 0.224 ns on these paths, so the old basis was
pessimistic by that much. Lane 1's line buffer shares about 2.2 ns of tree with
its read word registers (0.22 ns of CRPR at the 5% derates), and its 0.042 ns
on the old basis is -0.180 ns on the new one. On the final layout the old basis
would fail the sum memory at +0.014 ns, where setup sees -0.095 ns.

Bank 4 stays late at the clock tree stage on the new basis too (+0.043 ns).
Its clock pin is on ``clknet_leaf_88_core_clk``, whose parent
``clknet_leaf_71_core_clk`` already drives 8 pins, so the fanout guard stopped
the pull. The pin's net is the same on the final layout, where the pin arrives
0.228 ns earlier on the extracted wires (2.454 against 2.682 ns) and the worst
read path is at -0.238 ns. The sum memory went the other way, from -0.143 ns at
the clock tree stage to -0.095 ns on the final layout. That 0.048 ns is why the
pull's lead (``sram_clock_lead``) is now 0.05 ns instead of 0.02 ns.

The clock tree stage on the new basis
-------------------------------------

The stage's new pull was run on route-20's stitched database in a build of
its own, with four threads (128 s for the whole stage). It moved SRAM clock
pins up the tree 28 times after the tree was built, and twice more after
repair had left lane 2's line buffer at +0.016 ns. No read port was left above
zero. Route-20's own stage, on the old basis, made 33 moves and left bank 4 and
lane 1 late.

.. code-block:: text

   SRAM clock pins moved up the tree: 30
   SRAM read ports with setup skew above zero: 0

   sram                                           paths  skew ns  sram ns   reg ns  crpr ns result worst capture register
   u_history.g_bank[0].u_bank.u_macro/A_CLK          64   -0.055    2.469    2.413    0.111 ok     u_history.g_bank[0].data[52]$_DFF_P_/CLK
   u_history.g_bank[4].u_bank.u_macro/A_CLK          64   -0.169    2.469    2.438    0.200 ok     u_history.g_bank[4].data[4]$_DFF_P_/CLK
   u_sum_memory.u_sums.u_macro/A_CLK                 32   -0.149    2.443    2.481    0.111 ok     u_sum_memory.stored[20]$_DFF_P_/CLK

Bank 0 ended at -0.055 ns, the closest to the lead. That tree was not routed,
so how the new pull holds up to the final layout is open. Its setup WNS at the
stage was +0.803 ns in the slow func scene (route-20's stage: +0.624 ns).

Fault case
----------

The fault case runs on the same final layout. It moves lane 2's line buffer
clock pin off its net onto a new ``sg13g2_buf_8`` driven from the leaf net of
its worst capture register, then measures. The check must fail and name that
SRAM.

.. code-block:: text

   make check-sram-clocks-fault SRAM_CLOCKS_DEF=/var/cache/verdite-b4/finish/final.def \
       SRAM_CLOCKS_SPEF=/var/cache/verdite-b4/finish/final.slow.spef

   fault: g_lane[2].u_lane.u_line_buffer.u_macro/A_CLK moved from clknet_10_4_0_core_clk behind buffer fault_sram_clock on clknet_leaf_3_g_lane_2__u_lane__00064_, the clock net of g_lane[2].u_lane.read_word[25]$_DFF_P_/CLK
   g_lane[2].u_lane.u_line_buffer.u_macro/A_CLK        32    32   0.127   3.075   2.652   0.296   1.533   1.033   3.193  LATE   g_lane[2].u_lane.read_word[5]$_DFF_P_/CLK
   FAIL: g_lane[2].u_lane.u_line_buffer.u_macro/A_CLK has 32 read paths with skew above zero, worst +0.127 ns to g_lane[2].u_lane.read_word[5]$_DFF_P_/CLK
   check_sram_clocks refused its fault case as expected

It took 55 s. With the inputs missing, the check ends with 2 and the fault case
fails.

Not checked
-----------

* The new pull has not yet been carried through routing to a final layout, and
  the 0.05 ns lead rests on route-20's drift alone.
* The fanout guard can still stop a pull short of the lead, as it did for
  bank 4 at route-20's clock tree stage.
* The check times the func mode at the slow corner only. Shift and capture
  modes, and the fast corner, are not checked for this rule.
