.. ====================================================================
.. interface.rst
.. Cacique-DEMB ports, packets, status and handshakes
.. ====================================================================

=======================================
Cacique-DEMB Interface Specification
=======================================

1. Ports
========

The block's ports are listed below. Budgets are the outside's share of
the cycle, counted from the mean clock arrival over every register of
the port's clock (macros and clock gates left out), with a
BUFx2_ASAP7_75t_R driver and a 10 fF load.

.. table:: Ports

   ==============  ===  =====  ========  ===============================  ======
   Port            Dir  Width  Clock     Edge                             Budget
   ==============  ===  =====  ========  ===============================  ======
   clk_eng         in   1                west, at the southwest corner
   rst_eng_n       in   1      async     west, in the strip
   in_valid        in   1      clk_eng   west, in the strip               355 ps
   in_data         in   32     clk_eng   west, in the strip               355 ps
   in_ready        out  1      clk_eng   west, in the strip               355 ps
   clk_wfm         in   1                east, in the strip
   rst_wfm_n       in   1      async     east, in the strip
   out_valid       out  1      clk_wfm   east, in the strip               555 ps
   out_data        out  32     clk_wfm   east, in the strip               555 ps
   out_ready       in   1      clk_wfm   east, in the strip               555 ps
   pwr_req         in   1      clk_eng   south                            445 ps
   pwr_ack         out  1      clk_eng   south                            445 ps
   dsp_pgood       in   1      async     south
   test_mode       in   1      static    south
   scan_en         in   1      shift     south
   scan_in         in   12     shift     south
   scan_out        out  12     shift     south
   ==============  ===  =====  ========  ===============================  ======

Both streams use valid/ready: a beat moves on a rising edge at which
valid and ready are both high. Valid, once raised, is not required to
stay high. ``in_ready`` does not depend combinationally on
``in_valid``, and ``out_valid`` does not depend on ``out_ready``.

2. Input stream
===============

2.1 Beats
---------

Bits 31:24 of an input beat are its tag.

.. table:: Input beats

   =====  ==============  =========================================================
   Tag    Beat            Fields
   =====  ==============  =========================================================
   0x00   sample          leg A in 11:0, leg B in 23:12, each signed
   0x01   record header   length L in pairs in 15:0, coefficient set in 16,
                          record number in 23:17
   0x02   config header   first bin (0 .. 256) in 8:0, coefficient set in 12
   0x03   config data     one coefficient part in 15:0
   other  unknown         discarded
   =====  ==============  =========================================================

Bits that no field names are ignored.

2.2 Records
-----------

A record is a header followed by exactly L sample beats. A record with
L = 0 carries no samples and returns a status packet alone. While a
record is open (fewer than L samples received), a record header or an
unknown beat is discarded and sets the record's ``malformed`` flag;
configuration packets may be interleaved with its samples. A sample
beat with no record open is discarded.

A record is processed by the DSP when the sequencer is on as its
header is taken, and by the bypass otherwise. For a header that waits,
this is the end of its wait. A record with L = 0 always takes the
bypass path. A header waits (``in_ready`` low) while records of
the other path are still in flight, so results always leave in record
order, and while eight records are in flight.

2.3 Configuration
-----------------

A configuration header selects a set and a first bin. Each following
data beat gives one part of the bin's coefficients, in the order
m00.re, m00.im, m01.re, m01.im, m10.re, m10.im, m11.re, m11.im. The
eighth part writes the bin, and the next data beat starts the next bin.
The packet ends at the next beat that is not configuration data.

A set samples the spectrum of a response that lies within 64 samples
either side (y(n) from x(n - 64) to x(n + 64)). A longer response
wraps.

.. table:: Configuration cases

   ============================================================  ================================================
   Case                                                          Outcome
   ============================================================  ================================================
   Set used by no record in flight                               written at once
   Set used by a closed record still in flight                   the header waits, ``in_ready`` low, until that
                                                                 record's status has left the tracker
   Set of the open record (DSP path), before a loss of the rail  the packet is discarded, ``cfg_rejected`` set in
                                                                 that record's status
   Data beat with no header, or past bin 256                     discarded, ``cfg_error`` set (every data beat
                                                                 of a header whose first bin is above 256)
   Packet that ends inside a bin                                 the partial bin is discarded, ``cfg_error`` set
   ============================================================  ================================================

After a loss of the rail, a packet for the set of the open DSP record
waits as for a closed record. Flush frames do not count as use of a
set. The ``cfg_error`` flag is reported in the next status beat written
after the faulty beat. When an earlier record's status has not left yet, whether that record or a
later one carries the flag depends on timing, so the order is free and
the flag belongs to the stream rather than to a record. A rejected
packet sets ``cfg_rejected`` only, however it ends. A read and a write
never meet on one coefficient macro in one cycle.

3. Output stream
================

An output beat carries the differential sample in bits 15:0 and the
common-mode sample in bits 31:16. The differential sample is limited
to plus or minus 32767, so 0x8000 in bits 15:0 marks a status beat.
Every record returns exactly L result beats followed by one status
beat.

.. table:: Status beat

   =====  ==============  =========================================================
   Bits   Field           Meaning
   =====  ==============  =========================================================
   15:0   marker          0x8000
   16     cfg_error       a configuration beat was discarded since the last status
   17     cfg_rejected    a configuration packet for this record's own set was
                          discarded
   18     power_lost      the DSP supply was lost while the record was in flight on
                          the DSP path, and results that had not left are missing
   19     malformed       a record header or an unknown beat was discarded inside
                          this record
   20     dsp             1 if the record took the DSP path, 0 for the bypass
   21     set             coefficient set of a DSP record (header bit 16), 0 for
                          a bypass record
   23:22  reserved        0
   30:24  record          the record number from the header
   31     reserved        0
   =====  ==============  =========================================================

Bit 21 is part of the design from release 2.0 on. Release 1.3 carries
it by a metal-only change on the base layers of release 1.2, with the
same function, and release 1.2 drives 0 there, so a waveform processor
that must work with release 1.2 reads the set only where the block's
release is known.
A record with L = 0 takes the bypass path and reports 0 in bit 21
whatever set its header names.

With ``out_ready`` high, the status beat of a DSP record leaves within
4,000 clk_eng cycles, and that of a bypass record within 200, of the
latest of the record's last sample beat (its header where L = 0), the
end of its header's wait and the last status beat of a record of the
other path.

4. Power handshake
==================

The power controller raises ``pwr_req`` once VDD_DSP is switched on.
The sequencer waits for the synchronized ``dsp_pgood``, runs the DSP
clock with the DSP reset asserted for 16 cycles, releases the reset,
opens the clamps and raises ``pwr_ack``. With the synchronized
``dsp_pgood`` already high, ``pwr_ack`` rises at the 17th clk_eng edge
after the edge that first samples ``pwr_req`` high. When ``dsp_pgood``
rises later, ``pwr_ack`` rises at the 18th edge after the edge at which
the synchronizer first samples it high. Records whose header is taken
from then on are processed by the DSP.

When ``pwr_req`` falls, records already accepted for the DSP finish.
Once the last one's status has left the tracker, the clamps close, the
DSP clock stops, the DSP reset is asserted and ``pwr_ack`` falls. Only
then may the rail be removed. The table gives every order of events.

.. table:: Power sequencer

   ===================  ==================================  ==============================================
   State                Event                               Action
   ===================  ==================================  ==============================================
   off                  pwr_req high                        to wait
   wait                 dsp_pgood high (synchronized)       to reset: DSP clock on, DSP reset for 16 cycles
   wait                 pwr_req low                         to off
   reset                16 cycles done                      to on: clamps open, pwr_ack high
   reset                pwr_req or dsp_pgood low            to off
   on                   pwr_req low                         to drain: new records take the bypass
   on, drain            dsp_pgood low                       to off at once: rail lost (section 4.1)
   drain                no DSP record in flight             to off: clamps close, clock stops, reset on,
                                                            pwr_ack low
   drain                pwr_req high                        to on, also when no DSP record is in flight
   ===================  ==================================  ==============================================

4.1 Loss of the rail
--------------------

VDD_DSP must stay valid for at least 10 ns after ``dsp_pgood`` falls.
The sequencer closes the clamps and lowers ``pwr_ack`` at the second
clk_eng edge after the edge at which the synchronizer first samples
``dsp_pgood`` low, so within three clk_eng cycles (2.7 ns) of its
fall. Every record then in flight on the DSP path, in order, gets a
status beat with ``power_lost`` set, after whatever results had
already left. The remaining samples of an open DSP record are consumed
and discarded.

5. Resets
=========

.. table:: Resets

   ==========  ===============================  =================================================
   Reset       Minimum length                   Clears
   ==========  ===============================  =================================================
   rst_eng_n   4 clk_eng and 4 clk_wfm cycles   decoder, tracker, coefficient Nyquist registers,
                                                sequencer (to off), DSP (reset with clock on),
                                                both sides of the output FIFO
   rst_wfm_n   4 clk_eng and 4 clk_wfm cycles   both sides of the output FIFO, output registers
   ==========  ===============================  =================================================

Each reset is asserted asynchronously and released on its domain's
clock after two stages. While the clk_eng side is in reset,
``in_ready`` and ``pwr_ack`` are low. While either side of the FIFO is
in reset, ``out_valid`` is low and the FIFO takes no beat. A clk_wfm
reset alone loses the beats in the FIFO and holds the engine (the FIFO
is full to it) until the FIFO is out of reset; records are then
resumed where they stood, so the consumer resynchronizes at the next
status beat. Coefficient macros keep their contents through either
reset.

6. Test
=======

With ``test_mode`` high the clamps are open, the DSP clock runs and the
sequencer's reset is released. ``scan_en`` selects shift at 100 MHz on
both clocks. Twelve chains run from ``scan_in[i]`` to ``scan_out[i]``:
chains 0 to 7 in ``u_dsp``, 8 to 10 in AO logic on clk_eng and 11 on
clk_wfm. ASAP7's scan flops invert, so a chain with an odd number of
flops returns the complement.
