Integration notes
=================

``disparity_estimator`` is a hard macro of one level, placed between the
frame-memory reader (south edge) and the view renderer (north edge), with APB,
clocks, resets and test on the west edge. This page lists what the chip must
provide and what it must not do. The port list and the register map are in the
interface specification.

Clocks and resets
-----------------

* ``pix_clk`` at 148.5 MHz and ``apb_pclk`` at 50 MHz are asynchronous. The
  two handshakes between them are safe while the pixel period is below 1.33
  APB periods and the APB period below 9.5 pixel periods.
* Both resets are asynchronous, active low, at least 4 cycles of their own
  clock with that clock running. They may be asserted in any order.
* After a pixel reset the reader must start every stream again at the
  beginning of a frame. Records still inside the block are lost.

Streams
-------

The reference, current and temporal streams must be sent independently of one
another, each as fast as the block takes it. A reader that serialises them
through one ordered queue will deadlock: a row start needs nine reference tiles
before its first block, while the current buffer holds only two blocks.

For full rate (18 cycles a block) every stream must offer its next beat
whenever the block is ready. The current stream has the least slack: a gap of
more than about one cycle a block in ``cur_*`` lowers the rate.

The temporal records of a pass are the records of the previous pass of the same
field, stored by the renderer side and sent back in this pass's row order. The
upward pass of a field needs the downward pass's last two rows before its
first block, so the frame memory must return them with little delay. After a
size change the temporal-valid bits stay set, and the reader has to make up
records of the new size for the next downward passes.

Power
-----

The block's supply pins are vertical TopMetal1 straps every 75.6 um. Static
IR drop was judged with feed points only where chip TopMetal2 straps cross
them at a pitch of 151.2 um, so the chip must provide TopMetal2 straps at
151.2 um or closer over the whole block, joined to every TopMetal1 strap they
cross. Nothing of the block uses TopMetal2.

Test
----

Eight scan chains: chain 0 (``scan_in[0]`` to ``scan_out[0]``) on
``apb_pclk``, chains 1 to 7 on ``pix_clk``. In shift both clocks run at 40 ns
with ``test_mode`` and ``scan_en`` high. ``test_mode`` bypasses the reset
synchronizers and must be low in functional operation. In functional operation
each ``scan_out`` follows the last flip-flop of its chain, which has an
asynchronous reset, so it holds that flip-flop's reset value while its domain's
reset is held. The SRAMs have no scan
and no BIST access; their BIST ports are tied off inside the block.
