Top placement trial
===================

The top was floorplanned and placed once, to try its floorplan, pins, grid and scan stitch before the
translation partition's RTL was complete. The banks are the abstract of the placed bank (r15, LEF with
pins and blocked layers, slow-corner model estimated from placement); the translation partition is a
stand-in built from its port list alone (r16), so it has no timing arcs and no flops. The stand-in was
made under ``build/`` for this run and is not part of the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - r17
   * - outline
     - 481.68 x 321.84 um (1.50), partitions 81% of the core
   * - placed cells / scan flops of the top
     - 65,623 / 26,640
   * - WNS / TNS, own registers and ports
     - +34.9 ps / 0 (``u_ingress.u_pins.main_data`` to ``u_ingress.hold_state``)
   * - hold, ideal clocks
     - +12.0 ps
   * - chains
     - ten of 2,663 or 2,664 on ``clk_core``, one of 3 on ``clk_pcie``

The floorplan check passed on pins, table order, macro orientation, keep-outs, layers and the scan
enable tree, and failed on the chains::

   FAIL chain 44 holds 2664 flops, more than 2500
   ...
   tmb_top: 10 floorplan or scan targets missed

The stitch itself stops when a domain's flops do not fit its chains; for this run only, the limit was
raised to 2,700 on the command line so that placement could go on.

Cause
-----

The top holds 26,637 ``clk_core`` flops (the per-bank egress buffers alone are about 19,000), and ten
chains of 2,500 hold 25,000. ``TOP_CORE_CHAINS`` in the package had to grow, with the top's ``scan_in``
and ``scan_out``.

With the translation partition
------------------------------

The top was placed again (r19) on the abstract of the placed translation partition (r18), whose width
of 47.52 um makes the die 488.16 x 321.84 um (1.52). Its own paths met as before within 105 ps, and the
worst paths were into the partition's reset pins:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
   * - ``xlat_core_reset_q`` to ``u_xlat/rst_core_n``
     - -408.7
   * - ``xlat_pcie_reset_q`` to ``u_xlat/rst_pcie_n`` (checked against ``clk_core`` inside the model)
     - -301.9
   * - ``u_buffer1.read_select`` to ``u_east_stage.main_data`` (east pre-merge select across the strip)
     - -104.7

The two reset paths carry the partition's own reset fan-out in the model's setup time (162 ps), and
go once the partition registers its reset inputs. The select of bank1's buffer drives 512 data bits of
the east stage; it needs a copy of the select near the east stage, or a stage in between.

Twelve chains (r23)
-------------------

The package now gives the top twelve ``clk_core`` chains (bits 48 to 59) and one ``clk_pcie`` chain
(bit 60). Placed again on the abstracts of r15 and r22, the top's chains hold 2,219 or 2,220 flops and
the floorplan check passes. The worst paths are still the two into the translation partition's reset
pins (-328.8 and -323.4 ps); the top's own register paths meet (+43.4 ps), and so does the east
pre-merge select of r19.

Not judged here: the partitions' models come from placement and have no clock tree, the completion
latency across the top, and the strip's routing, which waits for global routing.
