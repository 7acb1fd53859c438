Runs r05 and r06: clock tree buffers of the partition
=====================================================

The partition's tree starts at its ``ck_adc`` pin and passes the three gates of the
divider, which stand next to the pin. It then fans out to 1,393 ck_adc leaves, 257
ck_div2 registers, 123 ck_div4 registers and the LMS bank's gate, which has 1,041
more ck_div4 registers behind it. The six divider and phase flops sit on ``ck_adc``
ahead of the gates. Both runs built this tree from the same placement with the same
settings: clock wires estimated with M5's resistance and capacitance, skew bound to
25 ps, a slew target of 45 ps and clusters of at most 24 sinks within 12 um. Setup and
hold were then repaired against the built tree, with the port budgets read again at
the registers' mean arrival.

The plan gives the partition's subtree about 270 ps from its clock pin. With RVT
buffers the tree needed seven levels and reached the registers after 263 to 270 ps
(nominal, slow corner), so the whole budget went into the tree and nothing was left
for wire that routing adds. LVT buffers of the same sizes built it in six levels, 58 ps
sooner, and the skew that the 5% derates open up between early and late paths shrank
with the insertion. Setup slack doubled and fewer hold buffers were needed.

=== ========== ========== ============== ========= ========= ============ ===========
run buffers    levels     insertion ps   skew ps   setup ps  hold buffers cell um2
=== ========== ========== ============== ========= ========= ============ ===========
r05 RVT        7          263 to 270     46.5      +16.9     657          2,036.9
r06 LVT        6          205 to 210     37.1      +35.2     576          2,028.0
=== ========== ========== ============== ========= ========= ============ ===========

Insertion is the tree's own, without derates. Skew is ck_adc's at the slow corner with
the derates, setup the worst slack at the slow corner after repair, and hold was
repaired to its 12 ps margin in both. We kept the LVT buffers. The tree holds about
180 cells, so their leakage counts for little, and the SLVT share of the routed
partition stays at 1.3%.

Not compared: the two trees after routing, and the tree with a non-default rule on its
upper levels, which was routed once afterwards with no violation and is kept.
