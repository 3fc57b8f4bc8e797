Scan reorder on a clock inverter
================================

A build of the speed grade with its synthesis target at 840 ps, in place of
870 ps, stopped in the tree stage, where the scan chains are reordered by
clock leaf:

.. code-block:: text

   The error arose in flow/scan_reorder.tcl, line 157.
   Error: cts.tcl, 179 scan reorder: the chain forks or breaks after 984 flops

The reorder first walks each stitched chain from its scan-in port, from a
flop's QN through buffers and inverters to the next flop's SI, until it
reaches the scan-out port. Walked on the placed database of that build,
chains 0, 1 and 3 to 15 reached their ports, and chain 2 stopped after its
984th flop, the last of the chain:

.. code-block:: text

   chain 2 breaks after 984 at net net1966 next=0 port=0
      u_tile_tags.g_tag\[29\].stored\[1\]$_DFF_P_ SDFHx2_ASAP7_75t_L QN
      rebuffer4226 CKINVDCx20_ASAP7_75t_L A
      u_tile_tags._22133_ XOR2x2_ASAP7_75t_R B

Setup repair in the placement stage had split the load of that flop's QN
and put a CKINVDCx20 on it, which now also drove the scan-out port's
buffer. The kit's clock inverters (CKINVDC) are ordinary inverters to the
repair, but the reorder recognised repeaters by the names BUF, HB and INV
alone, so the walk ended on a net with no SI pin and no port. The 870 ps
build never had a CKINVDC in a scan link, which is why it passed.

Fix. The reorder recognises CKINVDC cells as repeaters too, when it walks
the chains and when it removes the buffers of the old links
(``flow/scan_reorder.tcl``). The layout check's chain trace takes the same
cells (``scripts/check_layout.py``). Nothing else changes, and in a layout
without a CKINVDC on a scan link the reorder does exactly what it did, so
the released routed DEFs and views of releases 1.0, 1.1 and 1.2 rebuilt
with the fix equal their recorded sums (``make released-check``).

``make grade-840-cts`` builds the grade for 840 ps through the tree stage in
a folder of its own. With the fix it passes:

.. code-block:: text

   backend: cts took 43 s
   scan reorder: 14759 clk flops on 886 leaf nets in 15 chains, 884 links between leaves; 86 pclk flops

The compact derivative runs the same reorder on its own placement and
passes it too (run record Release 1.3 compact derivative).
