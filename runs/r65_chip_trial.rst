r65: chip trial of the abstract
===============================

``make chip-trial`` (``scripts/chip_trial.tcl``) tries the abstract as a
chip team would, in OpenROAD with the kit's libraries. The run below took
the abstract with the antenna model, written from release 1.6's database
in the build of r61, and ran in 2 seconds. The release run r66 repeated it
on the views of release 1.7, whose abstract is the same, with the same
lines.

The test top is 2,478.24 x 1,583.82 um with the block fixed at (30.24,
30.24) in R0. The margin is a whole number of tracks in both directions, so
every block pin sits on a track and every top wire is one straight 30.24 um
segment, short enough for the smallest gate. One top port faces each of the
278 signal pins. The top's power grid lays the chip's TopMetal2 straps of
integration notes section 8 (10 um wide, ``VDD`` centred 48.84 um and
``VSS`` 123.84 um above the block's south edge, each every 150 um) and
joins them to the block's TopMetal1 pins. The antenna cases keep only
their own net, with a wire of known length laid on the pin's layer from
the block's edge, so that the checker's ratio is the wire's area over the
pin's gate area.

The trial printed::

    PASS routing_pins: 278 of 278 signal pins joined to their ports
    PASS routing_violations: 0 violations from the detailed router
    PASS antenna_top: 0 nets flagged on the routed top, largest ratio 55.60
    PASS antenna_input_0.9x: snap_ctx[0], gate 0.1092 um2, 98.28 um of Metal2 (19.656 um2), ratio 180.00, not flagged
    PASS antenna_input_1.1x: snap_ctx[0], gate 0.1092 um2, 120.12 um of Metal2 (24.024 um2), ratio 220.00, flagged
    PASS antenna_input_diode: snap_ctx[0] with sg13g2_antennanp, 120.12 um of Metal2 (24.024 um2), ratio 220.00, not flagged
    PASS antenna_input_stripped: snap_ctx[0] without its statements, 120.12 um of Metal2 (24.024 um2), ratio 0.00, not flagged
    PASS antenna_output: scan_out[0], diffusion 0.7068 um2, into sg13g2_buf_1, 361.40 um of Metal3 (72.280 um2), ratio 400.44, not flagged
    PASS antenna_output_stripped: scan_out[0] without its diffusion area, into sg13g2_buf_1, 361.40 um of Metal3 (72.280 um2), ratio 400.44, flagged
    PASS supply_VDD: 10 TopMetal2 straps (10 planned, 0 off their line), 320 crossings with the block's 32 straps, 320 of them with a via, 320 VDD vias (1600 TopVia2 cuts) on VDD straps, 0 on VSS straps
    PASS supply_VSS: 10 TopMetal2 straps (10 planned, 0 off their line), 320 crossings with the block's 32 straps, 320 of them with a via, 320 VSS vias (1600 TopVia2 cuts) on VSS straps, 0 on VDD straps

The input case is the input of smallest gate area without a diode
(``snap_ctx[0]``, one of 90), and the output case the output of smallest
diffusion area (``scan_out[0]``). At 1.1 times the admitted length the
checker flags the input, and the kit's diode beside the pin clears it.
With the pin's statements taken out of a copy of the abstract the same
wire goes unflagged, which shows that the gate area is read, and with the
output's diffusion taken out the output's wire into a chip buffer is
flagged, which shows that the diffusion is read.

The trial was developed on a copy of the abstract with statements typed
into five pins, and both cases passed on other pins of each edge
(``snap_data[5]``, ``scan_out[1]``, ``scan_in[2]``, ``mat_data[3]``). On
the abstract without antenna statements, routing and supply pass and the
six antenna cases fail. A diode inside the block lifts an input's limit, so
an input with one (``snap_ctx[2]``) does not serve as the input case.

Not checked: the design rules of the hand-laid case wires, diode and
buffer, and the supply pins of the top's cells. ``check_antennas`` reads
neither the partial areas nor the layer on the gate area (DR-69), so the
trial does not exercise them.
