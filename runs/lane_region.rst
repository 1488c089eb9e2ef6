Lane band placement region
==========================

With the lane band free (R04), the placer pulled the lanes north into the
west corridor beside the candidate group, towards the constants and the
candidate FIFO. The downstream word then crossed up to 1 mm of corridor
from the capture registers at the macro pins to the lanes. The worst path
after repair ran from the clock pin of ``u_ingest_sp.u_half1_mom`` to the
capture register ``u_bcast.capture_h1[77]``, with a slack of −3.369 ns.

The downstream side, the broadcast, the lanes and the merge were then held in
a placement region from the south edge of the core to the north edge of D1,
with every other cell kept out and repair buffers joined to the region
before each legalization (R05).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - TNS (ns)
   * - R04
     - lanes free
     - −3.369
     -
   * - R05
     - placement region
     - −0.269 (−0.54 before setup repair)
     - −2.53
   * - R06
     - constants registered in each lane
     - −0.16
     - −0.16

Before repair, the ten worst paths of R05 ran from the bank registers in
``u_cfg_cdc``, near the north edge, into the lanes' stage-6 products, 26 to
31 cells deep. Each lane now registers its word's constants one stage ahead
of their use (R06), which is exact because a bank never changes while a word
that carries it is in flight. The worst paths left are the macro reads into
the capture registers, which the clock tree takes up by clocking the macros
early.
