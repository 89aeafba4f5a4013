Scale tick and invalidation race (r133, r134)
=============================================

Two faults of the translation partition lost an entry or shortened a tag's lifetime with legal
input. Both lay in the RTL (commit 01222cd), so the partition was built again as r133 and the top
on it as r134, each with the flow of the layout before it.

Tick after a scale change
-------------------------

``tmb_xlat_tags`` loaded its tick register from the scale's pulse stage only in cycles with
``ats_rx_ready`` high, while the scale itself could change in any cycle with every tag idle. A tick
that the old scale's stage had left in the register was then counted under the new scale in the
next open cycle, as the first tick of the first tag sent. With scale 0 in force, a scale of 4 taken
while ``ats_rx_ready`` was low, and a request sent before it rose, tag 0 timed out 2.44 tick lengths
after its request (counted in open cycles) and was released after 6.58, so an answer at 2.5 tick
lengths was refused and one at 6.8 could be taken for a later request on the tag. The same stale
tick could follow a change taken while ``ats_rx_ready`` was high, for one cycle. The register is now
cleared in the cycle in which a different scale is taken.

Entry lost to an invalidation decided with its allocation
---------------------------------------------------------

``tmb_xlat_core`` wrote an entry allocated in the cycle in which an invalidation covering its key
was decided as stale and sent no translation request (``allocate_stale`` held ``inv_go &&
inv_covers_next``, and ``request_write`` was ``allocate && !allocate_stale``). No tag lifetime ran
for it at the ``clk_pcie`` side, so no completion or release ever freed it. The request itself was
sent back by the invalidation and translated on another entry, so nothing showed at egress until the
entries ran out: after 600 such races, 64 new keys got 25 to 40 translation requests, and one run of
1,600 races ended with every lookup waiting. ``+test=faults +seed=7`` failed on it.

The entry is still written stale, since its translation may predate the invalidation, and its
request is now sent, so the tag's completion (dropped, as the entry is stale) or release frees it.
The other branches of ``allocate_stale`` are the closed FIFO halves. A lookup decided while the
``clk_pcie`` reset is seen (at most the three in flight when ``lk_ready`` falls) still sends
nothing, since the FIFO toward ``clk_pcie`` is held at zero. Its entry is in use in the mask that
the ``clk_pcie`` side's reset takes: the core sees the reset within three ``clk_core`` cycles, the
last lookup decides two cycles later, the mask flop and its synchronizer add one ``clk_core`` and
three ``clk_pcie`` cycles, about ten ``clk_pcie`` cycles in all against the reset's 16, and the tag
then starts expired and its release frees the entry. ``hold`` without the ``clk_pcie`` reset comes
only from a ``clk_core`` reset, which clears the table itself, or from the cycle after the
``clk_pcie`` reset is last seen, when no lookup is in flight.

Bench
-----

The cases were written from the interface's rules. The first, at the end of ``+test=faults``, takes
a scale while ``ats_rx_ready`` is low behind 15 invalidations that wait for a stopped egress, at a
different phase of the old tick in each round; the host loses one request and answers the other at
2.75 tick lengths. The second, at the end of ``+test=invalidate``, offers 128 invalidations 0 to 15
``clk_pcie`` cycles after their request's beat and then asks for 64 held translations of new keys.
The cycle model follows both rules. No listed run was added.

============================== ========================================= ==================
Run (Verilator)                RTL before the mend                       mended RTL
============================== ========================================= ==================
``+test=invalidate``           fails: cycle model at ``clk_pcie`` edge    passes
                               27870; with the error limit raised, 58
                               translation requests for 64 new keys
                               (53 to 59 over seeds 1 to 8)
``+test=faults +seed=3``       fails: a request left timed out with no    passes
                               translation unanswered for three ticks
``+test=faults +seed=7``       fails (cycle model, then tag 14 went to    passes
                               none of 64 held translations)
other nine listed runs         pass                                      pass
============================== ========================================= ==================

On the mended RTL the twelve listed runs took 59.5 s, and faults and invalidate pass on seeds 1 to
10. The delayed-RTL check still fails the bench on the cycle model, as it must. The four-state
simulator and the netlist runs are those of the sign-off runs below. The bench catches the lost
entry only by its end effect, the count of translation requests; no model checks that a lookup
waits while an entry is free.

Layout
------

=============================== ================== ==================
Translation partition (SS)      r130               r133
=============================== ================== ==================
placement                       (not recorded)     +79.3 ps
tree stage                      (not recorded)     +44.6 ps
detailed route                  (not recorded)     +31.7 ps
after the routed ECO, flow      +53.0 ps           +31.9 ps
hold, SS / FF                   (not recorded)     +16.1 / +7.8 ps
hold buffers                    1,533              1,096
cells                           51,461             51,007
scan enable, most loads a net   65                 64
=============================== ================== ==================

r133's worst setup paths are scan inputs into ``u_core.core_mask`` (+31.9 ps). The floorplan and
scan check passes on it, so the 65-load scan enable net of r130 is gone with the new netlist.

=============================== ================== ==================
Top (SS unless named)           r131 / r132        r134
=============================== ================== ==================
placement                       +32.6 ps           +44.2 ps
tree stage                      -51.9 ps           -36.0 ps
hold buffers at the tree        5,611              4,926
global route, unrepaired        -131.5 ps          -105.1 ps
detailed route                  -60.4 ps, 66 min   -51.7 ps, 20 min
routed ECO, its own extraction  +5.2 ps, 52 rounds +10.5 ps, 54 rounds
nets repaired for slew          34, then 3         30, then 6
after the last fixes, flow      +5.1 / +6.3 / +5.7 +5.9 / +6.3 / +5.9 ps
(setup / hold SS / hold FF)
cells after the last fixes      80,301             79,615
router opens / violations       0 / 0              0 / 0
=============================== ================== ==================

As on r131 and r123, the routed ECO held on the egress stage's main clock gate enable (from
``egr_ready`` through two hold buffers, -30.6 to -20.6 ps from round 2 to round 53) and closed it in
round 54. Placement put the OA331 that joins the upper banks' ready signals with
``u_ingress.bank_valid[2]`` (``_051324_``) in the south strip at (221.2, 60.8) um beside its load,
so the last fixes' move of that gate, drawn by r132's instance names, left the flow
(``flow/retired/tmb_top_enable_gate.tcl``, as it ran at 64f8e3e). The worst flow path after the last
fixes is ``u_buffer0.read_select[2]`` into ``u_egress_stage.main_data[372]`` (+5.9 ps).

Own checks on r134
------------------

- Floorplan and scan check: passes at every level (the top's 12 core chains of at most 2,220 flops,
  scan enable at most 48 loads a net).
- SLVT share and the top's channels: pass (0% SLVT; 15 channels and edges).
- Clock arrival across the levels fails: 72.5 ps at the slow corner and 53.0 ps at the fast one,
  from bank1 (earliest, its clock pin at 249.9 ps) to bank2 (latest, 322.5 ps). r132 read 69.3 and
  51.5 ps, so the spread is 3.2 and 1.5 ps worse on this tree.

Sign-off
--------

=========== ======================== ====================================================
Run         Level                    Verdict and figures
=========== ======================== ====================================================
S27         ``tmb_xlat`` r133         SIGNOFF PASS, +32.9 ps setup, +7.1 ps hold, 15.2 mW
S28         ``tmb_top`` r134          SIGNOFF FAIL on levels alone (the bank's S23
                                     predated this RTL); every other check passed
S29         ``tmb_bank`` r107         SIGNOFF PASS, S23's figures
S30         ``tmb_top`` r134          SIGNOFF PASS, +12.4 ps setup, +3.5 ps hold (FF),
                                     drop 1.84% / 1.62%
F11         flat, r134               setup +12.8 ps; hold -22.6 ps at FF on ``egr_data``
                                     (F9 on r132: -19.0 ps)
F12         flat, ECO levels, r134   hold -22.5 ps at FF on ``egr_data`` (F10: +4.9 ps)
=========== ======================== ====================================================

Open after this work: flat timing and the clock arrival across the levels, both a little worse on
r134's new tree than on r132's (rows ``flat_timing`` and ``clock_levels``). The ECO revision's runs
are in the ECO record.
