# Tabby-PWU reference model

import math

MASK16 = 0xFFFF
MASK24 = 0xFFFFFF
TILT_LIMIT = 1 << 18
UNITY = 32768


class ModelError(Exception):
    """Raised for an input whose output the specification leaves undefined."""


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Tables

def build_rsqrt_table():
    base = [math.floor(32768 / math.sqrt(1 + j / 16) + 0.5) for j in range(49)]
    drop = [base[j] - base[j + 1] for j in range(48)]
    return base, drop


def build_sin2_table():
    base = [math.floor(32768 * math.sin(math.pi * j / 64) ** 2 + 0.5) for j in range(33)]
    step = [base[j + 1] - base[j] for j in range(32)]
    return base, step


RSQ_BASE, RSQ_DROP = build_rsqrt_table()
SIN2_BASE, SIN2_STEP = build_sin2_table()


# Cosine weight

def square_term(coordinate):
    value = to_signed(coordinate, 24) >> 8
    return (value * value + 2048) >> 12


def rsqrt_weight(usq, vsq):
    s = 65536 + usq + vsq
    if s >= 262144:
        return 16384
    index = (s - 65536) >> 12
    fraction = s & 4095
    return RSQ_BASE[index] - ((RSQ_DROP[index] * fraction + 2048) >> 12)


def cosine_weight(u, v):
    return rsqrt_weight(square_term(u), square_term(v))


# Parker weight

def parker_weight(beta, scan_end, ra, rb):
    b16 = (beta & MASK24) >> 8
    t1 = min(UNITY, (b16 * ra + 512) >> 10)
    diff = scan_end - b16
    if diff <= 0:
        t3 = 0
    else:
        t3 = min(UNITY, (diff * rb + 512) >> 10)
    t = min(t1, t3)
    if t >= UNITY:
        return UNITY
    index = t >> 10
    fraction = t & 1023
    return SIN2_BASE[index] + ((SIN2_STEP[index] * fraction + 512) >> 10)


# Combined weight and output

def combined_weight(cosine, parker):
    return (cosine * parker + 16384) >> 15


def interpolate(r0, r1, fraction):
    return (r0 * (256 - fraction) + r1 * fraction + 128) >> 8


def output_sample(x, weight, gain):
    y = (x * weight + (16384 >> gain)) >> (15 - gain)
    return min(y, MASK16)


# Resampling

def row_position(row, group, tilt_offset, tilt_slope, last):
    d = tilt_offset + group * tilt_slope
    r = row + (d >> 17)
    fraction = (d >> 9) & 255
    r0 = min(max(r, 0), last)
    r1 = min(max(r + 1, 0), last)
    return r0, r1, fraction


def tilt_accepted(tilt_offset, tilt_slope, groups):
    end = tilt_offset + (groups - 1) * tilt_slope
    return abs(tilt_offset) <= TILT_LIMIT and abs(end) <= TILT_LIMIT


# Beat helpers

def unpack_samples(tdata):
    return [(tdata >> (16 * k)) & MASK16 for k in range(4)]


def pack_samples(samples):
    word = 0
    for k, sample in enumerate(samples):
        word |= (sample & MASK16) << (16 * k)
    return word


class Registers:
    """Configuration registers, at their reset values."""

    def __init__(self):
        self.armed = 0
        self.gain = 0
        self.groups = 1
        self.rows = 1
        self.beta_step = 0
        self.scan_end = 0
        self.u0 = 0
        self.u_step = 0
        self.v0 = 0
        self.v_step = 0
        self.tilt_offset = 0
        self.tilt_slope = 0
        self.next_beta = 0


class Packet:
    """Fields of the configuration packet being parsed."""

    def __init__(self, control):
        self.arm = control & 1
        self.table = (control >> 1) & 1
        self.gain = (control >> 2) & 1
        self.groups = ((control >> 8) & 0x7F) + 1
        self.rows = ((control >> 16) & 0x7F) + 1
        self.beats = 1
        self.words = 0
        self.angle = 0
        self.u_word = 0
        self.v_word = 0


class View:
    """Rows of the view being received."""

    def __init__(self, registers, beta, weights):
        self.groups = registers.groups
        self.rows_configured = registers.rows
        self.beta = beta
        self.weights = weights
        self.rows = []
        self.row = None
        self.skip_to_tlast = False


WAIT_FIRST = "wait_first"
PACKET = "packet"
VIEW = "view"


class PwuModel:
    """Tabby-PWU as a function of the accepted input beats."""

    def __init__(self):
        self.registers = Registers()
        self.table = [None] * 512
        self.status_error = 0
        self.state = WAIT_FIRST
        self.packet = None
        self.view = None
        self.output = []
        self.views_out = 0
        self.log = []

    # Classify beat
    def feed(self, tdata, tuser, tlast):
        config = tuser & 1
        first = (tuser >> 1) & 1
        tlast = tlast & 1

        if self.state == PACKET:
            if self._packet_beat(tdata, config, first, tlast):
                return

        if first:
            if self.state == VIEW:
                self._end_view_early()
            if config:
                self._start_packet(tdata, tlast)
            elif self.registers.armed:
                self._start_view()
                self._sample_beat(tdata, tlast)
            else:
                self.state = WAIT_FIRST
            return

        if self.state == VIEW and not config:
            self._sample_beat(tdata, tlast)

    def finish(self):
        return self.output, self.status_error

    def _error(self, reason):
        self.status_error = 1
        self.log.append(reason)

    # Packets

    def _start_packet(self, tdata, tlast):
        self.state = PACKET
        self.packet = Packet(tdata)
        if tlast:
            self._reject("packet ends before its tilt beat")

    def _reject(self, reason):
        self._error("packet rejected: " + reason)
        self.state = WAIT_FIRST
        self.packet = None

    def _end_packet(self):
        self.state = WAIT_FIRST
        self.packet = None

    def _packet_beat(self, tdata, config, first, tlast):
        """Return True when the beat belongs to the packet."""
        packet = self.packet

        # Header beats
        if packet.beats < 5:
            if first or not config:
                self._reject("header beat missing")
                return False
            index = packet.beats
            packet.beats += 1
            if index == 1:
                packet.angle = tdata
            elif index == 2:
                packet.u_word = tdata
            elif index == 3:
                packet.v_word = tdata
            else:
                self._tilt_beat(tdata, tlast)
                return True
            if tlast:
                self._reject("packet ends before its tilt beat")
            return True

        # Geometry words
        if first or not config:
            self._error("geometry words cut short")
            self._end_packet()
            return False
        self.table[packet.words] = tdata
        packet.words += 1
        last_word = packet.words == 4 * packet.groups
        if last_word and not tlast:
            self._error("packet without tlast on its last beat")
        elif tlast and not last_word:
            self._error("geometry words cut short by tlast")
        if last_word or tlast:
            self._end_packet()
        return True

    def _tilt_beat(self, tdata, tlast):
        packet = self.packet
        tilt_offset = to_signed(tdata, 20)
        tilt_slope = to_signed(tdata >> 20, 20)

        # Check tilt before any table write
        if not tilt_accepted(tilt_offset, tilt_slope, packet.groups):
            self._reject("tilt beyond 2.0 rows")
            return

        # Load registers together
        registers = self.registers
        registers.gain = packet.gain
        registers.groups = packet.groups
        registers.rows = packet.rows
        registers.beta_step = (packet.angle >> 24) & MASK24
        registers.scan_end = (packet.angle >> 48) & MASK16
        registers.u0 = packet.u_word & MASK24
        registers.u_step = (packet.u_word >> 24) & MASK24
        registers.v0 = packet.v_word & MASK24
        registers.v_step = (packet.v_word >> 24) & MASK24
        registers.tilt_offset = tilt_offset
        registers.tilt_slope = tilt_slope
        if packet.arm:
            registers.armed = 1
            registers.next_beta = packet.angle & MASK24
            self.status_error = 0

        # Decide where the packet ends
        if packet.table:
            if tlast:
                self._error("geometry words cut short by tlast")
                self._end_packet()
        else:
            if not tlast:
                self._error("packet without tlast on its last beat")
            self._end_packet()

    # Views

    def _start_view(self):
        registers = self.registers
        beta = registers.next_beta
        registers.next_beta = (beta + registers.beta_step) & MASK24
        weights = []
        for column in range(4 * registers.groups):
            word = self.table[column]
            if word is None:
                raise ModelError("geometry word %d read before it was written" % column)
            ra = word & MASK16
            rb = (word >> 16) & MASK16
            weights.append(parker_weight(beta, registers.scan_end, ra, rb))
        self.view = View(registers, beta, weights)
        self.state = VIEW

    def _sample_beat(self, tdata, tlast):
        view = self.view

        # Skip the tail of a row without tlast
        if view.skip_to_tlast:
            if tlast:
                view.skip_to_tlast = False
            return

        if view.row is None:
            view.row = []
        view.row.extend(unpack_samples(tdata))
        groups_received = len(view.row) // 4

        # End row on tlast or last group
        if groups_received == view.groups:
            if not tlast:
                self._error("row without tlast")
                view.skip_to_tlast = True
            self._close_row()
        elif tlast:
            self._error("row ends early")
            self._close_row()

    def _close_row(self):
        view = self.view
        view.row.extend([0] * (4 * view.groups - len(view.row)))
        view.rows.append(view.row)
        view.row = None
        if len(view.rows) == view.rows_configured:
            self._emit_view()

    def _end_view_early(self):
        self._error("view ends early")
        if self.view.row is not None:
            self.view.row.extend([0] * (4 * self.view.groups - len(self.view.row)))
            self.view.rows.append(self.view.row)
            self.view.row = None
        self._emit_view()

    def _emit_view(self):
        view = self.view
        registers = self.registers
        groups = view.groups
        columns = 4 * groups
        last = len(view.rows) - 1
        gain = registers.gain

        # Square terms per column and row
        usq = [square_term(registers.u0 + c * registers.u_step) for c in range(columns)]
        for i in range(len(view.rows)):
            vsq = square_term(registers.v0 + i * registers.v_step)
            for g in range(groups):
                r0, r1, fraction = row_position(i, g, registers.tilt_offset,
                                                registers.tilt_slope, last)
                row0 = view.rows[r0]
                row1 = view.rows[r1]
                samples = []
                for c in range(4 * g, 4 * g + 4):
                    cosine = rsqrt_weight(usq[c], vsq)
                    weight = combined_weight(cosine, view.weights[c])
                    x = interpolate(row0[c], row1[c], fraction)
                    samples.append(output_sample(x, weight, gain))
                tuser = 1 if (i == 0 and g == 0) else 0
                tlast = 1 if g == groups - 1 else 0
                self.output.append((pack_samples(samples), tuser, tlast))

        self.log.append("view %d: %d rows of %d groups, beta 0x%06x"
                        % (self.views_out, len(view.rows), groups, view.beta))
        self.views_out += 1
        self.view = None
        self.state = WAIT_FIRST

    @property
    def view_open(self):
        return self.state == VIEW


def run(beats):
    """Run beats (tdata, tuser, tlast) from the after-reset state.

    Returns the output beats (tdata, tuser, tlast) and the final status_error.
    A view still open at the end of the input produces no output.
    """
    model = PwuModel()
    for tdata, tuser, tlast in beats:
        model.feed(tdata, tuser, tlast)
    return model.finish()
