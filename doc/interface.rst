Clackamas-PCC interface
=======================

This document lists every port of both levels and every register of the top,
with what is seen at them. Timing of the slice ports relative to each other is
given in the slice timing contract of the specification.

Top ports
---------

=============================  =====  ===========  ===========================================
Port                           Dir    Clock        Description
=============================  =====  ===========  ===========================================
``clk``                        in                  1.0625 GHz clock
``rst_n``                      in     clk          synchronous reset, active low
``axil_clk``                   in                  register clock, clk/2, edges aligned
``s_axil_aresetn``             in     axil_clk     synchronous reset, active low
``s_axis_pilot_tdata[159:0]``  in     clk          eight samples, I low and Q high in each 20 bits
``s_axis_pilot_tvalid``        in     clk          beat offered
``s_axis_pilot_tlast``         in     clk          beat 31 of a vector
``s_axis_pilot_tready``        out    clk          beat accepted when high with tvalid
``res_data[31:0]``             out    clk          result word
``res_valid``                  out    clk          result offered
``res_ready``                  in     clk          result taken when high with res_valid
``s_axil_aw*``                 in     axil_clk     ``awaddr[11:0]``, ``awvalid``, ``awready`` (out)
``s_axil_w*``                  in     axil_clk     ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready`` (out)
``s_axil_b*``                  out    axil_clk     ``bresp[1:0]``, ``bvalid``, ``bready`` (in)
``s_axil_ar*``                 in     axil_clk     ``araddr[11:0]``, ``arvalid``, ``arready`` (out)
``s_axil_r*``                  out    axil_clk     ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready`` (in)
``dl0_in[511:0]``              in     clk          downlink bus, upper row, west
``dl0_out[511:0]``             out    clk          ``dl0_in`` four cycles later, east
``dl1_in[511:0]``              in     clk          downlink bus, lower row, west
``dl1_out[511:0]``             out    clk          ``dl1_in`` four cycles later, east
``scan_en``                    in                  scan shift enable, 0 in functional mode
``scan_in[7:0]``               in                  scan chain inputs, chain 7 on axil_clk
``scan_out[7:0]``              out                 scan chain outputs, chain 7 on axil_clk
=============================  =====  ===========  ===========================================

Pilot stream
~~~~~~~~~~~~

AXI4-Stream rules apply. ``tready`` may depend on nothing but internal state.
It is low:

- while ``rst_n`` is in effect, and during the first cycle after it ends.
- while no buffer is free.
- while the top is idle or disabled between searches.
- for one cycle after a beat with ``tlast`` is accepted.

A beat offered while ``tready`` is low is not taken and must be held. Framing
and the dropping of bad vectors are given in the specification.

Results
~~~~~~~

``res_valid`` and ``res_data`` follow valid/ready rules. Once ``res_valid``
is high, ``res_data`` does not change until the word is taken. No result is
lost or repeated. ``res_valid`` is low while ``rst_n`` is in effect.
Results come in the order of the searches.

Registers
---------

The AXI4-Lite slave has a 12-bit byte address. Only whole-word accesses are
supported. A write with ``wstrb`` other than 4'b1111, or to an address that
is not listed, is answered with SLVERR and has no effect. A read of an
address that is not listed returns 0 with SLVERR. ``awaddr`` and ``araddr``
bits 1:0 are ignored. The slave takes a write when both its address and data
are offered (``awready`` and ``wready`` rise together), and answers every
access in order. A write takes effect before its response, and the slave
takes the next write only after that response has been taken.

==================  =======  ===========  =============================================
Address             Name     Access       Description
==================  =======  ===========  =============================================
0x000 to 0x8FC      COEF     write only   coefficients, reads return 0 with OKAY
0xF00               CTRL     read/write   bit 0 enable, reset 0
0xF04               SYMBOLS  read/write   bits 6:0 S - 1, reset 0 (S = 1)
0xF08               STATUS   read, W1C    bit 0 idle, bit 1 frame_error, bit 2 overflow
==================  =======  ===========  =============================================

Unused register bits read 0 and ignore writes.

COEF
~~~~

The word address (byte address bits 11:2) is {word[3:0], slice[2:0],
ring[2:0]}, for word 0 to 8 of the specification's coefficient table. Word
values 9 to 15 are not listed (reserved addresses 0x900 to 0xEFC). Each slice
receives its own rings' words. A COEF write is performed only while CTRL
enable is 0 and STATUS.idle is 1, and is answered with SLVERR with no effect
otherwise. The coefficients have no reset and must be written before the first
search.

CTRL
~~~~

Bit 0 (enable) lets the top accept pilot vectors and run searches. Clearing
it lets a search that has started finish, and then the top sets
STATUS.idle. Setting it clears idle at the axil_clk edge that takes the
write, so a STATUS read taken after that edge reads idle 0, and a COEF or
SYMBOLS write is refused.

SYMBOLS
~~~~~~~

Bits 6:0 hold S - 1. The value is taken when a search starts. A write is
performed only under the same condition as a COEF write.

STATUS
~~~~~~

==========  ===========  ================================================================
Bit         Name         Description
==========  ===========  ================================================================
0           idle         1 when enable and ``tready`` are 0 and no search has started that
                         has not ended
1           frame_error  sticky, set when a vector is dropped, cleared by writing 1
2           overflow     0 in the base design. In revision B, sticky, set in the readout of
                         a search in which a ring overflowed, cleared by writing 1
==========  ===========  ================================================================

``idle`` and ``frame_error`` show the clk-domain level as it stood up to two
axil_clk cycles before the read's address handshake. A search ends when its
result enters the result register. While ``rst_n`` is in effect, ``idle``
reads 0 and ``frame_error`` 0. A write to STATUS crosses to the clk domain like a COEF
write, but is performed at any time. Writing 0 to bit 1 has no effect.

Concurrent requests
~~~~~~~~~~~~~~~~~~~

=============================================  ===============================================
Requests that meet                             Outcome
=============================================  ===============================================
COEF or SYMBOLS write during a search          SLVERR, no effect
COEF or SYMBOLS write after enable is set      SLVERR, no effect, including the first cycle
frame_error set and cleared in one cycle       the bit stays set
STATUS read while idle or frame_error change   the old or the new value, order free
COEF or SYMBOLS write while idle changes       performed or SLVERR, and the response tells
                                               which (a write meets the change when it comes
                                               within two axil_clk cycles of it)
Read and write accepted in one cycle           both are performed, their order is free
Pilot beat in the cycle that enable clears     taken only if its search has started
Readout against accumulation                   never meet, the top keeps the banks' read
                                               ports to one user
``rst_n`` during a clk-domain write            SLVERR, the write may or may not be performed
``s_axil_aresetn`` during a clk-domain write   no response, the write may or may not be
                                               performed
Access in the first cycle after a reset ends   a write to COEF or STATUS waits for ``rst_n``
                                               plus one axil_clk cycle and is then answered
                                               as at any other time. Any other access is
                                               served as at any other time, with no extra
                                               wait.
=============================================  ===============================================

Slice ports
-----------

All inputs are captured in registers at the slice edge, and all outputs come
from registers.

=====================  =====  =====  ===============================================
Port                   Dir    Edge   Description
=====================  =====  =====  ===============================================
``clk``                in     south  clock
``rst_n``              in     south  synchronous reset from the top's register
``pil_valid``          in     north  beat for this slice
``pil_buf``            in     north  buffer written
``pil_beat[1:0]``      in     north  beat position, local antennas 8 x pil_beat + j
``pil_data[159:0]``    in     north  the beat, as on the pilot stream
``ctl_start``          in     south  symbol start, one cycle
``ctl_first``          in     south  with ``ctl_start``, first symbol of a search
``ctl_buf``            in     south  with ``ctl_start``, buffer the symbol reads
``cfg_we``             in     south  coefficient write, one cycle
``cfg_addr[6:0]``      in     south  {word[3:0], ring[2:0]}
``cfg_data[31:0]``     in     south  coefficient value
``rdo_req``            in     south  readout request, one cycle
``rdo_ring[2:0]``      in     south  ring read
``rdo_angle[6:0]``     in     south  angle read
``rdo_data[47:0]``     out    south  bank word, 3 cycles after the request
``dl_in[511:0]``       in     west   downlink bus in
``dl_out[511:0]``      out    east   ``dl_in`` one cycle later, bits in order
``scan_en``            in     south  scan shift enable
``scan_in[3:0]``       in     south  scan chain inputs
``scan_out[3:0]``      out    south  scan chain outputs
=====================  =====  =====  ===============================================

``rdo_data`` holds its last value in cycles without a request. Its bits
47:45 are 0, and bit 44 is 0 in the base design.
