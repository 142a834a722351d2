====================
Ports and registers
====================

The engine passes 256-byte flits from the PHY's receive bus to its transmit bus with a fixed latency, and injects errors into the flits that its program selects.
It is built in two speed grades from the same RTL, the 1.125 GHz grade and the 1.2 GHz grade (configuration einj_1200).
They have the same ports, registers and behavior counted in core_clk cycles, and differ only in the core_clk period.
This document specifies what is seen at its ports and registers.
The structure and timing behind it are in the Itaugua-EINJ specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - core clock, 888.889 ps in the 1.125 GHz grade and 833.333 ps in the 1.2 GHz grade
   * - reg_clk
     - in
     - 1
     -
     - register clock, 8 ns (125 MHz), asynchronous to core_clk
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - reg_rst_n
     - in
     - 1
     - async
     - register reset, active low, asserted asynchronously
   * - rx_data
     - in
     - 1024
     - core_clk
     - receive lanes, lane l on bits [64l+63:64l]
   * - rx_valid
     - in
     - 1
     - core_clk
     - rx_data carries a beat (x16) or a quarter (x8)
   * - rx_flit_start
     - in
     - 1
     - core_clk
     - the beat on rx_data is the first of a flit
   * - tx_data
     - out
     - 1024
     - core_clk
     - transmit lanes, same layout as rx_data
   * - tx_valid
     - out
     - 1
     - core_clk
     - rx_valid delayed by 9 cycles
   * - tx_flit_start
     - out
     - 1
     - core_clk
     - rx_flit_start delayed by 9 cycles
   * - csr_req
     - in
     - 1
     - reg_clk
     - access request, four-phase
   * - csr_we
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - csr_addr
     - in
     - 16
     - reg_clk
     - word address
   * - csr_wdata
     - in
     - 32
     - reg_clk
     - write data
   * - csr_ack
     - out
     - 1
     - reg_clk
     - access acknowledge, four-phase
   * - csr_rdata
     - out
     - 32
     - reg_clk
     - read data
   * - scan_en
     - in
     - 1
     - test
     - scan shift enable, 0 in functional operation
   * - test_mode
     - in
     - 1
     - test
     - reset pins drive the logic directly, 0 in functional operation
   * - scan_in
     - in
     - 16
     - test
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - test
     - scan chain outputs, with no meaning outside shift mode

Lanes and beats
===============

A flit has 256 bytes, numbered 0 to 255 in the order of Flit format below.
At x16 a flit crosses the bus in two beats of 128 bytes, and beat h holds flit bytes 128h to 128h+127.
At x8 it crosses in four quarters of 64 bytes, and quarter q holds flit bytes 64q to 64q+63.
Each lane carries 8 bytes a cycle, and bit n of byte i of lane l is bit 64l + 8i + n of rx_data or tx_data.

.. list-table:: Lane of each flit byte
   :header-rows: 1
   :widths: 16 34 26 24

   * - Configuration
     - Flit byte in the cycle
     - Lane
     - Lane byte
   * - x16 normal
     - 128h + p, p = 0 to 127
     - p mod 16
     - floor(p / 16)
   * - x16 reversed
     - 128h + p, p = 0 to 127
     - 15 - (p mod 16)
     - floor(p / 16)
   * - x8 normal
     - 64q + r, r = 0 to 63
     - r mod 8
     - floor(r / 8)
   * - x8 reversed
     - 64q + r, r = 0 to 63
     - 15 - (r mod 8)
     - floor(r / 8)

.. list-table:: Examples, positions p or r carried in lane bytes 0 to 7
   :header-rows: 1
   :widths: 10 22 22 23 23

   * - Lane
     - x16 normal
     - x16 reversed
     - x8 normal
     - x8 reversed
   * - 0
     - 0, 16, ..., 112
     - 15, 31, ..., 127
     - 0, 8, ..., 56
     - not used
   * - 1
     - 1, 17, ..., 113
     - 14, 30, ..., 126
     - 1, 9, ..., 57
     - not used
   * - 7
     - 7, 23, ..., 119
     - 8, 24, ..., 120
     - 7, 15, ..., 63
     - not used
   * - 8
     - 8, 24, ..., 120
     - 7, 23, ..., 119
     - not used
     - 7, 15, ..., 63
   * - 15
     - 15, 31, ..., 127
     - 0, 16, ..., 112
     - not used
     - 0, 8, ..., 56

At x8 the receive side ignores the lanes not used, and the transmit side drives 0 on them.
The link configuration is set in LINK_CFG.
Each flit takes the configuration at the edge after the one at which S0 samples its first beat, and all its beats, on both sides, use it.
A beat that is not part of a flit uses the configuration of the last flit start, or x16 normal when no flit has started since the core reset.

Flit format
===========

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Flit bytes
     - Content
   * - 0 to 235
     - TLP bytes
   * - 236
     - DLP byte 0, read by the engine as the flit type
   * - 237, 238
     - DLP bytes 1 and 2, read by the engine as the sequence field
   * - 239 to 241
     - DLP bytes 3 to 5
   * - 242 to 249
     - CRC
   * - 250 to 255
     - FEC check bytes of three interleaved groups

The layout is that of the flit in PCI Express Base Specification, Revision 6.3, section 4.2.3.4.2 (Flit Mode).
The engine reads only bytes 236 to 238 and gives them no further meaning.
The flit type is byte 236, and the sequence field is the 16 bits {byte 237, byte 238}, with byte 237 in the upper 8 bits.

Check code
==========

The check code is that of PCI Express Base Specification, Revision 6.3, sections 4.2.3.4.2.3 (CRC Bytes in Flit) and 4.2.3.4.2.4 (ECC Bytes in Flit).
The figures below are the ones that the engine and its tests use.
Both codes are linear over GF(2), so the change that a mask makes to a check field is the code of the mask alone.
In both fields, bit k of a byte is the coefficient of alpha^k.

FEC
---

The FEC works in GF(2^8) with the polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02.
Flit byte i (0 to 249) belongs to interleave group i mod 3, at offset floor(i/3).
Group 0 holds 84 flit bytes (offsets 0 to 83), and groups 1 and 2 hold 83 each, with a zero byte at offset 83.
With the group's bytes B0 to B83, the group's check byte and parity byte are:

- B84 = sum over i = 0 to 83 of B_i * alpha^(84 - i), in GF(2^8);
- B85 = B0 xor B1 xor ... xor B83. The parity does not cover B84.

.. list-table:: FEC bytes
   :header-rows: 1
   :widths: 20 40 40

   * - Group
     - Check byte B84
     - Parity byte B85
   * - 0
     - 252
     - 255
   * - 1
     - 250
     - 253
   * - 2
     - 251
     - 254

A receiver decodes each group by two syndromes.
Synd_Parity is B0 xor ... xor B83 xor B85, and Synd_Check is B84 recomputed from the received B0 to B83, xor B84 as received.
A single byte error e at offset j (0 to 83) gives Synd_Parity = e and Synd_Check = e * alpha^(84 - j), so j = 84 - ((log Synd_Check - log Synd_Parity) mod 255).
The receiver then corrects byte j by e.
With exactly one syndrome zero, only a check or parity byte is in error (B84 gives Synd_Parity = 0, B85 gives Synd_Check = 0), and the data is accepted as it is.
A j outside 0 to 83, or j = 83 in group 1 or 2, is uncorrectable.
Two or more byte errors in one group are not corrected and can be taken for one of the cases above.

CRC
---

The CRC works in GF(2^8) with the polynomial x^8 + x^5 + x^3 + x + 1 (0x12B) and alpha = 0x02.
Its generator has the roots alpha to alpha^8:

g(x) = (x + alpha)(x + alpha^2) ... (x + alpha^8) = x^8 + a^172 x^7 + a^116 x^6 + a^186 x^5 + a^172 x^4 + a^195 x^3 + a^134 x^2 + a^199 x + a^36, with a = alpha.

The message a(x) holds flit bytes 0 to 241, byte 0 as the coefficient of x^241 and byte 241 as that of x^0.
The CRC is r(x) = x^8 * a(x) mod g(x), with no initial value and no final inversion, and flit byte 242 + k holds the coefficient of x^(7 - k) of r(x).
A flit whose bytes 0 to 249, read as one polynomial of degree 249 in the same order, are divisible by g(x) passes the CRC.

The normative form of the CRC is the 1,936 x 64 generator matrix in the specification's Appendix K, which this document does not reproduce.
Three choices of this reading follow the FEC: byte 0 carries the highest power of a(x), r(x) is placed in bytes 242 to 249 from its highest coefficient down, and bit k of each CRC byte is the coefficient of alpha^k.
None of the three has been compared with Appendix K.
The engine takes every constant of both codes from the generated package einj_code_pkg, so a confirmed matrix replaces them by regeneration.

Injection
=========

Modes
-----

The injection mode of a program entry sets what an injected flit carries.
In the table, in and out are the flit at rx and at tx, mask is the 256-byte mask, and CRC() and FEC() are the codes above applied to the bytes given.
All operations are bytewise XOR.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Mode
     - Egress flit
     - Effect at the link
   * - 0
     - end of program, no injection
     -
   * - 1
     - out[0..255] = in[0..255] ^ mask[0..255]
     - FEC corrects the error if the mask hits at most one byte of each group, and the CRC then passes. Two or more bytes in one group are not corrected, and the CRC then fails if at most 8 bytes of 0 to 249 remain wrong.
   * - 2
     - out[0..249] = in[0..249] ^ mask[0..249]. out[250..255] = in[250..255] ^ FEC(mask[0..249]). Mask bytes 250 to 255 are dropped.
     - FEC sees a clean codeword and the CRC fails, unless mask bytes 0 to 249 are zero or form a multiple of g(x), which takes at least 9 nonzero bytes. A mask on bytes 250 to 255 alone changes nothing.
   * - 3
     - D = CRC(mask[0..241]). out[0..241] = in[0..241] ^ mask[0..241]. out[242..249] = in[242..249] ^ D. out[250..255] = in[250..255] ^ FEC(mask[0..241] followed by D). Mask bytes 242 to 255 are dropped.
     - silent error. A mask on bytes 242 to 255 alone changes nothing.

A flit that is not injected leaves the engine unchanged on the lanes in use.

Program
-------

The program SRAM holds 256 entries of 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - [6:0]
     - mask index
     - mask 0 to 127
   * - [8:7]
     - mode
     - 0 to 3, as in Modes
   * - [15:9]
     - repeat count
     - number of flits to inject, 0 meaning 128
   * - [23:16]
     - type value
     - compared with the flit type
   * - [31:24]
     - type mask
     - bits of the flit type that take part in the match

An entry matches a flit when (flit type AND type mask) = (type value AND type mask), so a type mask of 0 matches every flit.
When INJ_CTRL.ENABLE goes from 0 to 1, the program starts at entry 0 and the log restarts at LOG_COUNT = 0.
Each complete flit (see Alignment) is then decided by the current entry, at the edge after the one at which S0 samples its last beat, as follows.

1. If the current entry has mode 0, or the program has passed entry 255, the flit is not injected and STATUS.PROGRAM_END is 1.
2. Otherwise, if INJ_CTRL.LOG_STOP is 1 and the log is full (STATUS.LOG_FULL is 1), the flit passes without injection and the program is left alone, as for a flit that does not match.
3. Otherwise, if the entry matches the flit, the flit is injected with the entry's mask in the entry's mode, and the entry's remaining count is decreased by one. When it reaches 0, the next entry becomes current.
4. Otherwise the flit passes without injection and the count is left alone.

Incomplete flits and beats outside a flit are never injected and leave the program alone.
The program keeps up with back-to-back flits at x16 when every entry has a repeat count of 1.
While ENABLE is 0 no flit is injected, and the current entry stays where it is until ENABLE next goes from 0 to 1.

Log and counters
----------------

Each injected flit writes one log entry at index LOG_COUNT and then increments LOG_COUNT.
LOG_COUNT stops at 256, where STATUS.LOG_FULL is 1.
With INJ_CTRL.LOG_STOP at 0, later flits are still injected and counted but not logged.
With LOG_STOP at 1 they pass without injection, so every injected flit has its log entry.
If LOG_STOP is 1 from the core's action of the write that takes ENABLE from 0 to 1 onward, at most 256 flits are injected after that action, and each of them is logged, at x16 with back-to-back flits too.
Log entries at LOG_COUNT and above have no defined content.

.. list-table:: Log entry
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Content
   * - [15:0]
     - sequence field {byte 237, byte 238}
   * - [22:16]
     - mask index
   * - [24:23]
     - mode
   * - [31:25]
     - 0

FLIT_COUNT counts complete flits, whether injection is enabled or not.
INJECT_COUNT counts injected flits.
FLIT_COUNT counts a flit at the edge at which it is decided, and INJECT_COUNT and LOG_COUNT count an injected flit one edge later.
A read whose action is two edges after the one that samples the flit's last beat therefore sees the flit in FLIT_COUNT but not yet in INJECT_COUNT or LOG_COUNT.
ALIGN_ERROR_COUNT counts alignment error events, one for each event, at the edge after the one at which S0 samples the beat, or the idle cycle, that makes it.
The three are 32 bits wide and wrap.
A register write of any value to a counter clears it at the core's action, so a read whose action is at a later edge sees only the increments made at edges after the action.

Alignment
=========

The aligner counts the beats of each flit with a position pos, from 0 to W - 1.
W is 2 at x16 and 4 at x8, from the configuration taken at the flit's start.
The rules below apply at every cycle, and each rule marked as an error is one error event.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Action
   * - rx_valid, rx_flit_start
     - if pos is not 0, error (early start). A new flit begins and pos becomes 1.
   * - rx_valid, no rx_flit_start
     - if pos is 0, error (missing start), and the beat is not part of a flit. Otherwise pos becomes (pos + 1) mod W.
   * - no rx_valid
     - if pos is not 0, error (idle inside a flit), and pos becomes 0. rx_flit_start is ignored.

A flit is complete when its last beat arrives with no error inside it.
Only complete flits are decided by the program and counted in FLIT_COUNT.
A flit cut short by an early start or an idle cycle, and a beat outside a flit, pass unchanged on the lanes in use and are never injected.
The egress carries each such beat as it arrived, with its own tx_valid and tx_flit_start, 9 cycles later.

Egress
======

tx_valid and tx_flit_start are rx_valid and rx_flit_start delayed by exactly 9 core_clk cycles.
A beat sampled from rx_data at edge e, into the input stage S0, is sampled by the PHY from tx_data at edge e + 9, and tx_valid and tx_flit_start sampled at edge e + 9 equal rx_valid and rx_flit_start sampled at edge e.
When the core logic is in reset at any edge from e to e + 8 (see Resets), both are 0 at edge e + 9 and the beat is lost.

While tx_valid is low, tx_data holds the last beat that was sent with tx_valid high, on every lane, also after LINK_CFG has changed.
After a core reset, tx_data has no defined value until the first beat accepted after the reset reaches it.
At x8 the lanes not in use carry 0 in every beat sent with tx_valid high.

Register port
=============

Every access is a four-phase handshake on reg_clk.

1. The host raises csr_req, with csr_we, csr_addr and csr_wdata stable until it lowers csr_req.
2. The block performs the access and raises csr_ack. csr_rdata changes only at the edge that raises csr_ack.
3. The host sees csr_ack and lowers csr_req.
4. The block lowers csr_ack, and the host can raise csr_req for the next access once it has seen csr_ack low.

Once raised, csr_ack stays high until the host lowers csr_req, whatever the core does in between, unless the register reset is asserted.

From the edge that raises csr_ack to the next such edge, csr_rdata holds the read data of the access, or 0 for a write.
A register reset sets csr_rdata to 0.
An access to ID is answered on the reg_clk side, so it completes while the core is in reset.
Every other access crosses to core_clk and takes effect there at one core_clk edge, called the core's action below, which lies between the rise of csr_req and the rise of csr_ack.
A write loads its register at that edge, so logic that samples at the same edge still sees the old value, and a read returns the value held just before it.
Only one access is in flight at a time.

The action is the fourth core_clk edge after the reg_clk edge that first samples csr_req high: two edges of the synchronizer, the edge at which the core takes the access, then the action.
This holds exactly in simulation, where the synchronizer has no metastability, and in silicon the action can come one core_clk edge later.
An access that waits for the end of a core reset, or is repeated after one, takes its action at the third core_clk edge after the edge at which the reset ends, and csr_ack has not risen for it before then (see Resets, Core reset).
An access that a register reset meets takes its action at some edge between the end of that reset and the rise of csr_ack.

Register map
============

Addresses are word addresses.
An unmapped address reads 0, ignores a write and is acknowledged.
A write to a read-only register or field is ignored.
The memory windows (PROGRAM, LOG, MASK) have no reset value, and their contents are undefined after power-up and after BIST.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x45494E4A
     - [31:0] the constant 0x45494E4A
   * - 0x0001
     - INJ_CTRL
     - RW
     - 0
     - [0] ENABLE, [1] LOG_STOP
   * - 0x0002
     - LINK_CFG
     - RW
     - 0
     - [0] X8, [1] REVERSED
   * - 0x0003
     - BIST_CTRL
     - WO
     - 0
     - [0] START, write 1 to start BIST. Reads 0.
   * - 0x0004
     - STATUS
     - RO, [4] W1C
     - 0
     - [0] ENABLE, [1] BIST_BUSY, [2] BIST_DONE, [3] BIST_FAIL, [4] REFUSED, [5] PROGRAM_END, [6] LOG_FULL
   * - 0x0005
     - BIST_RESULT
     - RO
     - 0
     - [9:0] fail bit of each macro, banks 0 to 7 in [7:0], program in [8], log in [9]
   * - 0x0008
     - FLIT_COUNT
     - RO, write clears
     - 0
     - [31:0] complete flits
   * - 0x0009
     - INJECT_COUNT
     - RO, write clears
     - 0
     - [31:0] injected flits
   * - 0x000A
     - ALIGN_ERROR_COUNT
     - RO, write clears
     - 0
     - [31:0] alignment error events
   * - 0x000B
     - LOG_COUNT
     - RO
     - 0
     - [8:0] log entries written, 0 to 256
   * - 0x0100 to 0x01FF
     - PROGRAM[i]
     - RW
     - none
     - program entry i = address - 0x0100
   * - 0x0200 to 0x02FF
     - LOG[i]
     - RO
     - none
     - log entry i = address - 0x0200
   * - 0x2000 to 0x3FFF
     - MASK
     - RW
     - none
     - address bits [12:6] mask, [5] half, [4:2] bank, [1:0] word

Unused bits read 0.

INJ_CTRL.ENABLE
   Writing 1 while BIST is busy is refused.
   A write that takes ENABLE from 0 to 1 restarts the program at entry 0 and clears LOG_COUNT.
   Writing 1 while ENABLE is 1 leaves ENABLE and the program as they are, and writing 0 is always accepted.

INJ_CTRL.LOG_STOP
   Every accepted INJ_CTRL write sets LOG_STOP to bit 1 of its data, whatever the value of ENABLE, and a refused write leaves it unchanged.
   While LOG_STOP and STATUS.LOG_FULL are both 1, no flit is injected and the program stays at its current entry (see Program).
   Injection resumes when LOG_STOP is written 0, which injects without logging as above, or when ENABLE goes from 0 to 1 again, which restarts the program and the log.
   LOG_STOP keeps its value across BIST and a register reset, and a core reset clears it.

LINK_CFG
   A write while ENABLE is 1 is refused.
   A read returns the value last written, which the next flit start takes (see Requests that meet).
   With XBAR_SOURCES = 2 the block supports x16 only, and X8 is ignored and reads 0.

BIST_CTRL.START
   Writing 1 starts BIST unless ENABLE is 1 or BIST is busy, in which case it is refused.
   Starting BIST clears BIST_DONE, BIST_FAIL and BIST_RESULT and sets BIST_BUSY.
   When the test ends, BIST_BUSY falls, BIST_DONE is set, and BIST_FAIL is the OR of BIST_RESULT.
   The test takes exactly 2,563 core_clk cycles: one access in each of 2,560 cycles, for the ten accesses of March C- on each of 256 words, and three more edges in which the read data of the last access is compared and its result recorded.
   A run therefore lasts 2.278 us in the 1.125 GHz grade and 2.136 us in the 1.2 GHz grade.
   BIST_BUSY rises at the edge after the core's action of the START write, which is edge s, and the test ends at edge s + 2,563, where BIST_BUSY falls and BIST_DONE rises.
   A STATUS read whose action is at edge s + k therefore sees BIST_BUSY = 1 and BIST_DONE = 0 for k from 2 to 2,563, and BIST_BUSY = 0 and BIST_DONE = 1 for k of 2,564 and more.
   Flits pass without injection while BIST runs, and BIST leaves the contents of every macro undefined.
   BIST leaves LOG_COUNT as it is, and the log entries below it are undefined afterwards.

BIST_RESULT
   In the wide-bank derivative two bank columns share each of the four mask macros, and bit k (0 to 7) reports the lower column (k even) or the upper column (k odd) of macro floor(k/2).
   Bits 8 and 9 report the program and log SRAMs, as in the released design.

STATUS
   ENABLE mirrors INJ_CTRL.ENABLE.
   REFUSED is set by every refused access and stays set until a write with bit 4 set clears it.
   PROGRAM_END is 1 while the current entry has mode 0 or the program has passed entry 255, and 0 from the time ENABLE goes from 0 to 1 until then.
   While ENABLE is 0 after a program write or a BIST run, PROGRAM_END is undefined until ENABLE next goes from 0 to 1.
   LOG_FULL is 1 while LOG_COUNT is 256.
   While injection is held by LOG_STOP, STATUS reads ENABLE = 1 and LOG_FULL = 1, and PROGRAM_END shows the current entry, which no longer advances. STATUS has no bit of its own for the hold, which is ENABLE, LOG_STOP and LOG_FULL all at 1.

Refused accesses
   A refused access is acknowledged, changes nothing apart from setting STATUS.REFUSED, and reads 0.
   Every access to PROGRAM, LOG or MASK is refused while ENABLE is 1 or BIST is busy.
   A write to LOG outside those times is ignored and is not refused.

Mask window
   A write of word w = 0, 1 or 2 stores csr_wdata in position w of a 96-bit staging register and does not touch the banks.
   A write of word 3 writes {csr_wdata, staged word 2, staged word 1, staged word 0} to the bank and address that the word 3 address selects (bank k, SRAM address 2 x mask + half).
   A read reads that bank word and returns word w of it, bits [32w+31:32w].

Mask word mapping
=================

Mask m, half h, bank k, word w and bit b (0 to 31) of the register word is the mask bit that is XORed onto bit (b mod 8) of flit byte

   f = 128h + 16 x (4 x (w mod 2) + floor(b / 8)) + 2k + floor(w / 2)

and its register address is 0x2000 + 64m + 32h + 4k + w.
The other way round, for flit byte f and bit t, take p = f mod 128 and

   h = floor(f / 128), k = floor((p mod 16) / 2), w = 2 x (p mod 2) + floor(p / 64), b = 8 x (floor(p / 16) mod 4) + t.

The mapping depends only on the flit byte, so a mask means the same bytes at every link width and with reversal.
Bank k holds the bytes that travel on lanes 2k and 2k+1 at x16 normal, so the eight bank words of one mask half, concatenated as {bank 7, ..., bank 0}, are that half in the lane layout of rx_data.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - mask words staged from several addresses
     - Each staging position holds the last word written to it by an accepted access, whatever mask, half or bank that access named. A write of word 3 commits whatever is staged and leaves the staging register unchanged. A refused write does not change it, and neither reset clears it.
   * - PROGRAM, LOG or MASK access while injection or BIST runs
     - refused, so acknowledged with memory and staging register untouched, read as 0, and STATUS.REFUSED set
   * - counter clear and increment in the same cycle
     - the clear wins and the counter reads 0
   * - counter or STATUS read against traffic
     - the value is that at the core's action. At the pins of a chip the synchronizer can add an edge, so an increment that falls between the rise of csr_req and the rise of csr_ack may or may not be counted in the value read.
   * - ENABLE written 0 to 1, and the first injected flit
     - A flit decided at or before the core's action is not injected. Every flit decided after csr_ack rises is decided by the program from entry 0. A flit decided between the two is free to pass without injection, leaving the program alone, or to be decided by the program. Once one flit has been decided by the program, every later one is. When a core reset repeats the write, the program restarts at the repeat's action, and every flit decided before it passes without injection.
   * - ENABLE written 1 to 0, and flits in flight
     - A flit decided at or before the core's action is injected as decided and logged. No flit decided after the core's action is injected. Once csr_ack has risen, LOG_COUNT and the log are final.
   * - LOG_STOP written against traffic
     - The new value is taken at the core's action of the INJ_CTRL write, the same edge at which ENABLE changes. A flit decided at or before that edge is decided with the old value and one decided after it with the new value, so every flit decided after csr_ack rises uses the new value. A flit decided between the rise of csr_req and the rise of csr_ack may see either.
   * - LOG_STOP = 1 and the log filling
     - The flit that takes LOG_COUNT to 256 is injected and logged. Every flit decided after it passes without injection, including a flit decided in the next cycle pair at x16, because LOG_COUNT counts each injection before the next flit can be decided. A write of LOG_STOP = 1 whose action comes after LOG_COUNT reached 256 stops injection from the next decided flit on, and the flits injected before it stay unlogged.
   * - LOG_STOP and ENABLE in one write
     - Both take effect at the same edge. A write of 0x3 while ENABLE is 0 restarts the program and the log with LOG_STOP already 1, and a write of 0x2 stops injection and sets LOG_STOP for the next run.
   * - LINK_CFG write and the flit that first uses it
     - The new value is taken by the first flit whose start S0 samples at or after the core's action, which is before csr_ack rises. A flit in progress keeps its configuration to its last beat. Every flit that starts after csr_ack rises uses the new value.
   * - BIST start and ENABLE
     - refused both ways. START while ENABLE is 1, and ENABLE = 1 while BIST is busy, are refused and set REFUSED. A write of ENABLE = 0 during BIST is accepted.
   * - REFUSED set and cleared
     - never meet, because only an access sets or clears it and one access is in flight at a time
   * - ID read while the core is in reset
     - answered normally
   * - any other access while the core is in reset
     - waits, with csr_ack low, and is performed after the core reset ends
   * - core access in flight when the core resets
     - see Resets, Core reset
   * - register reset during an access
     - see Resets, Register reset

Resets
======

Each reset pin enters its own synchronizer (see the Itaugua-EINJ specification, section Clocks and resets).
The logic of a domain is in reset from the third edge of its clock after the pin falls to the fourth edge after the pin rises.
The reset ends at the fifth edge after the pin rises, or the sixth when the pin rises within the setup window of the first synchronizer flop, and from that edge on the domain's port accepts a transfer.
No port accepts a transfer while the logic behind it is in reset.

Minimum length
--------------

Each reset pin must be held low for at least 4 reg_clk cycles (32 ns), alone or with the other.
For core_rst_n that is 36 core_clk cycles in the 1.125 GHz grade and 39 in the 1.2 GHz grade.
Four cycles of a domain's own clock are the two synchronizer flops of the release and the two timed flops.
The pin clears the synchronizer flops at once, and the timed flops carry the reset to the logic at the second edge.
Held for four cycles, the reset has reached the logic before the pin rises, whatever state the synchronizer started in, and every register then samples it at no fewer than six consecutive edges.
Every register with a reset, every valid bit of the pipeline and one side of the register crossing clear at the first of them.

core_rst_n needs the longer length because of the register crossing.
A core reset drops the acknowledge level at once, but the register side can already have sampled it, and then takes the read data two reg_clk edges later.
Held for 4 reg_clk cycles, the core reset ends after the register side has either taken that response and lowered its request, or kept its request raised without the response.
The core therefore never serves an access again while the register side takes the read data of its first performance.
After a register reset drops the request level, the core finishes any access it has started and lowers its acknowledge within a few core_clk cycles, long before the register logic leaves reset.

Core reset
----------

A core reset clears every core_clk register that has a reset value in the register map, and with them the aligner position, the decision table and the beats in the pipeline.
Injection stops (ENABLE = 0 and LOG_STOP = 0), LINK_CFG returns to x16 normal, the counters and LOG_COUNT return to 0, and a BIST run stops and leaves the macros undefined.
The receive port is ignored, so no beat sampled after core_rst_n falls reaches tx_data. Beats already in the pipeline are lost, and the PHY can receive a truncated flit.
The contents of the mask, program and log SRAMs and the staging register are kept.

The register side goes on working.
ID reads are answered, and every other access waits with csr_ack low until the core leaves reset.
An access that the core performed just before its reset is performed once when csr_ack rose for it before the core reset ended, and a second time after the reset when csr_ack had not risen.
The register side decides between the two at least two reg_clk cycles before the reset ends (see Minimum length), so csr_ack never rises for the first performance of an access that is repeated.
An access whose action had not come when the reset reached the logic waits, and is performed once after the reset.
When a register reset meets the access as well, the outcome given in Register reset applies.
The repeat acts on the reset state.
Every register write gives the same state whether it is performed once or twice, apart from the following effects, which happen again.

* A write of 1 to INJ_CTRL.ENABLE takes ENABLE from 0 to 1 again at the repeat's action, so the program restarts at entry 0 at that edge, LOG_COUNT is cleared again, and injection resumes without a further write. Flits decided from the end of the reset to that edge pass without injection.
* A write of 1 to BIST_CTRL.START starts BIST again, because the reset stopped the first run.
* An access refused at its first performance because ENABLE was 1 or BIST was busy is accepted at the repeat, because the reset cleared both.
* A read returns the value at the repeat.

Register reset
--------------

A register reset clears the reg_clk side of the register port (the handshake state, the request level and the acknowledge synchronizer).
csr_ack is low from the third reg_clk edge after reg_rst_n falls until the first access after the reset, and csr_rdata is 0.
The core domain is not affected, so traffic, injection, the configuration, the counters and the memories go on unchanged.
An access in flight is either performed by the core or not performed at all, and its result is not returned to the host.
When a core reset meets the access as well and reaches the logic at its action, the access is not performed, because the register reset has lowered the request before the core reset ends.
An access whose csr_ack rises at the first or second reg_clk edge after reg_rst_n falls, before the reset reaches the logic, is complete, and its csr_rdata is valid until csr_ack falls at the third edge.
A csr_req that the host holds high through the reset is taken as a new access when the reset ends.

Both resets
-----------

When both resets are asserted, each has the effect given above.
From a known state they can be asserted and released in any order.

From power-up, or from any state that no earlier reset has made known, both resets must be asserted and core_rst_n must stay low until at least 4 reg_clk cycles (32 ns) after reg_rst_n has fallen.
When both fall together, that is 36 core_clk cycles in the 1.125 GHz grade and 39 in the 1.2 GHz grade.
This is the minimum length of the two resets together.
The register side's request level is cleared only when the register reset reaches its logic, at the third reg_clk edge, and a core that left its reset before then could take a request level of 1 left by the start state as an access that no host made.
An access that the host starts after the register reset ends waits until the core reset has ended too, unless it reads ID.
