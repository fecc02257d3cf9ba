# CORDIC ANGLES

ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]

BINS = 512
WINDOW = 512 - 15 - 7
LAGS = 16
PHASES = 4

FILTER_TAPS = [
    [0, 0, 0, 256, 0, 0, 0, 0],
    [-3, 13, -38, 228, 72, -22, 7, -1],
    [-3, 13, -41, 159, 159, -41, 13, -3],
    [-1, 7, -22, 72, 228, -38, 13, -3],
]

# OPCODES, REGISTERS, ERRORS AND FLAGS
REG_WRITE = 0x1
REG_READ = 0x2
TABLE_GAIN = 0x3
TABLE_WRITE = 0x4
TABLE_READ_GAIN = 0x5
TABLE_READ_PHASE = 0x6
CAL_START = 0x7

ID = 0x000
CAL_DELAY = 0x001
CAL_STEP = 0x002
PEAK_START = 0x003
CAL_STATE = 0x004
CAL_RESULT = 0x005
CAL_PEAK = 0x006
FLAGS = 0x007
CAL_COUNT = 0x008
DAC_LANES = 0x009

ID_VALUE = 0x5D01

BAD_REQUEST = 0x0001
BUSY = 0x0002
RX_SLOT = 0x0003
PEER_RESET = 0x0004

FLAG_GAP = 1 << 4
FLAG_SLOT = 1 << 5
FLAG_FEEDBACK = 1 << 6
FLAG_WATCHDOG = 1 << 7
FLAG_PEER_RESET = 1 << 8
FLAG_DONE = 1 << 9

STATUS_LATENCY = 5
WRITE_LATENCY = 2
LANE_LATENCY = 3


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate16(value):
    return max(-32768, min(32767, value))


def latency(iterations):
    return 2 * iterations + 9


# DATAPATH

def cordic_vector(i, q, iterations):
    if i < 0:
        x, y, z = -i, -q, 0x8000
    else:
        x, y, z = i, q, 0
    for k in range(iterations):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + ANGLES[k]
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - ANGLES[k]
    return x, z & 0xFFFF


def table_index(envelope):
    index = (envelope * 4975) >> 12
    if index >= 65536:
        return 511 << 7
    return index


def interpolate(index, lower, upper):
    """Gain and phase for a table index from the words of its bin and the next."""
    bin_number = index >> 7
    fraction = index & 0x7F
    lower_gain = lower >> 16
    lower_phase = lower & 0xFFFF
    if bin_number == BINS - 1:
        gain_slope = 0
        phase_slope = 0
    else:
        gain_slope = (upper >> 16) - lower_gain
        phase_slope = signed16((upper & 0xFFFF) - lower_phase)
    gain = lower_gain + ((fraction * gain_slope) >> 7)
    phase = (lower_phase + ((fraction * phase_slope) >> 7)) & 0xFFFF
    return gain, phase


def cordic_rotate(amplitude, theta, iterations):
    theta &= 0xFFFF
    if (theta >> 14) in (1, 2):
        z = signed16(theta + 0x8000)
        flip = True
    else:
        z = signed16(theta)
        flip = False
    x, y = amplitude, 0
    for k in range(iterations):
        if z >= 0:
            x, y, z = x - (y >> k), y + (x >> k), signed16(z - ANGLES[k])
        else:
            x, y, z = x + (y >> k), y - (x >> k), signed16(z + ANGLES[k])
    if flip:
        x, y = -x, -y
    return saturate16(x), saturate16(y)


def analyse(i, q, iterations):
    """Envelope, angle and 16-bit table index of one input sample."""
    envelope, angle = cordic_vector(i, q, iterations)
    return envelope, angle, table_index(envelope)


def path_drive(envelope, angle, index, lower, upper, iterations):
    gain, phase = interpolate(index, lower, upper)
    amplitude = (envelope * gain) >> 17
    return cordic_rotate(amplitude, angle + phase, iterations)


def table_words(table, index):
    bin_number = index >> 7
    lower = table[bin_number]
    upper = table[bin_number + 1] if bin_number < BINS - 1 else 0
    return lower, upper


def drive(i, q, main_table, peak_table, iterations):
    """Main and peak drive (main_i, main_q, peak_i, peak_q) of one sample."""
    envelope, angle, index = analyse(i, q, iterations)
    result = []
    for table in (main_table, peak_table):
        lower, upper = table_words(table, index)
        if lower is None or upper is None:
            raise ValueError("lookup of an unwritten bin near index 0x%04x" % index)
        result.extend(path_drive(envelope, angle, index, lower, upper, iterations))
    return tuple(result)


# OUTSIDE LOOP

def rotate_quarter(i, q, quarters):
    for _ in range(quarters % 4):
        i, q = signed16(-q), i
    return i, q


def loop_value(drives, edge, half, quarters):
    """Value that the outside loop returns for the drive registered at clk_smp edge `edge`.

    `drives` maps an edge to (main_i, main_q, peak_i, peak_q), zero where absent.
    """
    def combined(k):
        main_i, main_q, peak_i, peak_q = drives.get(k, (0, 0, 0, 0))
        return (main_i + peak_i) >> 1, (main_q + peak_q) >> 1

    value_i, value_q = combined(edge)
    if half:
        previous_i, previous_q = combined(edge - 1)
        value_i = (value_i + previous_i) >> 1
        value_q = (value_q + previous_q) >> 1
    return rotate_quarter(value_i, value_q, quarters)


# CALIBRATION

def fractional_filter(feedback, phase, m):
    taps = FILTER_TAPS[phase]
    sum_i = sum(taps[k] * feedback[m + k][0] for k in range(8))
    sum_q = sum(taps[k] * feedback[m + k][1] for k in range(8))
    return sum_i >> 8, sum_q >> 8


def delay_search(records, feedback):
    """Winning (lag, phase, magnitude) over every pair, first strictly larger wins."""
    filtered = []
    for phase in range(PHASES):
        filtered.append([fractional_filter(feedback, phase, m) for m in range(512 - 7)])
    best = None
    for lag in range(LAGS):
        for phase in range(PHASES):
            real = 0
            imaginary = 0
            for n in range(WINDOW):
                record_i = records[n][0] >> 4
                record_q = records[n][1] >> 4
                value_i = filtered[phase][n + lag][0] >> 5
                value_q = filtered[phase][n + lag][1] >> 5
                real += record_i * value_i + record_q * value_q
                imaginary += record_q * value_i - record_i * value_q
            magnitude = real * real + imaginary * imaginary
            if best is None or magnitude > best[2]:
                best = (lag, phase, magnitude)
    return best


def lms_update(records, feedback, lag, phase, main_table, peak_table,
               cal_step, peak_start, iterations, counts=None):
    """Apply the table update in place. Records are (i, q) input samples.

    `counts`, when given, collects clamped gains and updates of a bin among the last three.
    """
    recent_targets = []
    gain_shift = 7 + (cal_step & 0xF)
    phase_shift = 7 + ((cal_step >> 4) & 0xF)
    for n in range(WINDOW):
        record_i, record_q = records[n]
        if record_i == 0 and record_q == 0:
            continue
        _, record_angle, record_index = analyse(record_i, record_q, iterations)
        value_i, value_q = fractional_filter(feedback, phase, n + lag)
        feedback_envelope, feedback_angle = cordic_vector(value_i, value_q, iterations)
        feedback_index = table_index(feedback_envelope)
        gain_error = record_index - feedback_index
        phase_error = signed16(record_angle - feedback_angle)
        bin_number = record_index >> 7
        fraction = record_index & 0x7F
        for target, weight in ((bin_number, 128 - fraction), (bin_number + 1, fraction)):
            if weight == 0 or target >= BINS:
                continue
            tables = [main_table]
            if bin_number >= peak_start:
                tables.append(peak_table)
            for table in tables:
                word = table[target]
                if word is None:
                    raise ValueError("update of an unwritten bin %d" % target)
                gain = (word >> 16) + ((gain_error * weight) >> gain_shift)
                if counts is not None:
                    if gain < 0 or gain > 65535:
                        counts["clamped"] = counts.get("clamped", 0) + 1
                    if table is main_table and target in recent_targets:
                        counts["repeated"] = counts.get("repeated", 0) + 1
                gain = max(0, min(65535, gain))
                angle = ((word & 0xFFFF) + ((phase_error * weight) >> phase_shift)) & 0xFFFF
                table[target] = (gain << 16) | angle
            recent_targets = (recent_targets + [target])[-3:]


def calibrate(records, feedback, main_table, peak_table, cal_step, peak_start, iterations,
              counts=None):
    """Search and update. Returns (CAL_RESULT, CAL_PEAK) and updates the tables in place."""
    lag, phase, magnitude = delay_search(records, feedback)
    lms_update(records, feedback, lag, phase, main_table, peak_table,
               cal_step, peak_start, iterations, counts)
    result = 0x8000 | (phase << 4) | lag
    peak = min(magnitude >> 48, 0xFFFF)
    return result, peak


def closed_loop_calibration(inputs, start, main_table, peak_table, iterations,
                            cal_delay, loop_delay, half=False, quarters=0,
                            cal_step=0x22, peak_start=0x100, counts=None):
    """Calibration of a closed loop with static tables during the capture.

    `inputs` maps a clk_smp cycle to the (i, q) sample of that cycle (absent: no
    sample). CAL_START is in cycle `start`. clk_obs runs at the clk_smp period with
    a phase lag in (0, T), so clk_obs edge j is the first one after clk_smp edge j.
    Returns (CAL_RESULT, CAL_PEAK, records, feedback); the tables are updated.
    """
    offset = latency(iterations) - 1
    drives = {}
    for cycle, (i, q) in inputs.items():
        drives[cycle + offset] = drive(i, q, main_table, peak_table, iterations)
    records = []
    for n in range(512):
        if start + 1 + n not in inputs:
            raise ValueError("record window needs a sample in every cycle")
        records.append(inputs[start + 1 + n])
    request_edge = start + 1 + cal_delay
    feedback = []
    for index in range(512):
        observation_edge = request_edge + 2 + index
        feedback.append(loop_value(drives, observation_edge - loop_delay, half, quarters))
    result, peak = calibrate(records, feedback, main_table, peak_table,
                             cal_step, peak_start, iterations, counts)
    return result, peak, records, feedback


# PACKETS AND REGISTERS

class Block:
    """The clk_smp side, one step() per cycle from the first cycle with up_ready high.

    A calibration is followed up to the end of its record window only, because
    its end is not tied to a cycle. `outputs` holds the drive as it leaves the
    ports, in the lane order that DAC_LANES gives.
    """

    def __init__(self, iterations=12):
        self.iterations = iterations
        self.cycle = 0
        self.main = [None] * BINS
        self.peak = [None] * BINS
        self.cal_delay = 0x0018
        self.cal_step = 0x0022
        self.peak_start = 0x0100
        self.cal_state = 0
        self.cal_result = 0
        self.cal_peak = 0
        self.flags = 0
        self.cal_count = 0
        self.dac_lanes = 0
        self.staging = 0
        self.cal_running = False
        self.cal_start_cycle = None
        self.pending_writes = []
        self.samples = {}
        self.outputs = {}
        self.statuses = {}

    def register_value(self, number):
        values = {
            ID: ID_VALUE,
            CAL_DELAY: self.cal_delay,
            CAL_STEP: self.cal_step,
            PEAK_START: self.peak_start,
            CAL_STATE: (4 | self.cal_state) if self.cal_running else 0,
            CAL_RESULT: self.cal_result,
            CAL_PEAK: self.cal_peak,
            FLAGS: self.flags,
            CAL_COUNT: self.cal_count,
            DAC_LANES: self.dac_lanes,
        }
        return values.get(number)

    def packet(self, word_i, word_q, rx_slot):
        opcode = (word_i >> 12) & 0xF
        address = word_i & 0xFFF
        table = self.peak if (word_i >> 9) & 1 else self.main
        bin_number = word_i & 0x1FF
        busy = self.cal_running

        if opcode == REG_WRITE:
            if address in (CAL_DELAY, CAL_STEP, PEAK_START, DAC_LANES):
                if busy:
                    return 1, BUSY
                if address == CAL_DELAY:
                    self.cal_delay = word_q & 0x3FF
                elif address == CAL_STEP:
                    self.cal_step = word_q & 0xFF
                elif address == PEAK_START:
                    self.peak_start = word_q & 0x1FF
                else:
                    self.dac_lanes = word_q & 0x3
                return 0, self.register_value(address)
            return 1, BAD_REQUEST
        if opcode == REG_READ:
            value = self.register_value(address)
            if value is None:
                return 1, BAD_REQUEST
            if address == FLAGS:
                self.flags = 0
            return 0, value
        if opcode == TABLE_GAIN:
            self.staging = word_q
            return 0, word_q
        if opcode == TABLE_WRITE:
            if busy:
                return 1, BUSY
            word = (self.staging << 16) | word_q
            table[bin_number] = word
            self.pending_writes.append((self.cycle + WRITE_LATENCY, table, bin_number, word))
            return 0, word_q
        if opcode in (TABLE_READ_GAIN, TABLE_READ_PHASE):
            if busy:
                return 1, BUSY
            word = table[bin_number]
            if word is None:
                return 0, None
            return 0, (word >> 16) if opcode == TABLE_READ_GAIN else (word & 0xFFFF)
        if opcode == CAL_START:
            if busy:
                return 1, BUSY
            if rx_slot:
                return 1, RX_SLOT
            self.cal_running = True
            self.cal_state = 1
            self.cal_start_cycle = self.cycle
            return 0, 0x0000
        return 1, BAD_REQUEST

    def step(self, valid=0, packet=0, word_i=0, word_q=0, rx_slot=0, fifo_status=0):
        """One clk_smp cycle. Returns the status answer of a packet in this cycle, if any."""
        cycle = self.cycle
        sample = valid and not packet and not rx_slot
        answer = None

        # Record window
        if self.cal_running and self.cal_start_cycle is not None:
            offset = cycle - self.cal_start_cycle
            if 1 <= offset <= 512 and not sample:
                abandon = FLAG_SLOT if rx_slot else FLAG_GAP
            elif offset > 512 and rx_slot:
                abandon = FLAG_SLOT
            else:
                abandon = 0
        else:
            abandon = 0

        # Packet
        if valid and packet:
            answer = self.packet(word_i & 0xFFFF, word_q & 0xFFFF, rx_slot)
            self.statuses[cycle + STATUS_LATENCY] = answer

        # Lane order of the drive on the ports three cycles on, after this cycle's packet
        self.exchange_lanes(cycle + LANE_LATENCY)

        # Events of this cycle
        self.flags |= fifo_status & 0xF
        if abandon:
            self.flags |= abandon
            self.cal_running = False
            self.cal_state = 0
            self.cal_start_cycle = None

        # Sample path: the word of a host write is seen by lookups from its landing edge
        self.samples[cycle] = (signed16(word_i), signed16(word_q)) if sample else None
        lookup_cycle = cycle - self.iterations - 1
        self.lookup(lookup_cycle)
        self.cycle += 1
        return answer

    def lookup(self, sample_cycle):
        edge = sample_cycle + self.iterations + 1
        value = self.samples.pop(sample_cycle, None)
        output_cycle = sample_cycle + latency(self.iterations)
        if value is None:
            self.outputs[output_cycle] = (0, 0, 0, 0, 0)
            return
        main = list(self.main)
        peak = list(self.peak)
        for landing, table, bin_number, word in reversed(self.pending_writes):
            if landing > edge:
                (main if table is self.main else peak)[bin_number] = self.previous_word(
                    table, bin_number, landing)
        drive_values = drive(value[0], value[1], main, peak, self.iterations)
        self.outputs[output_cycle] = (1,) + drive_values

    def exchange_lanes(self, output_cycle):
        """Apply DAC_LANES as it stands to the drive on the ports in `output_cycle`."""
        output = self.outputs.get(output_cycle)
        if output is None:
            return
        valid, main_i, main_q, peak_i, peak_q = output
        if self.dac_lanes & 1:
            main_i, main_q = main_q, main_i
        if self.dac_lanes & 2:
            peak_i, peak_q = peak_q, peak_i
        self.outputs[output_cycle] = (valid, main_i, main_q, peak_i, peak_q)

    def previous_word(self, table, bin_number, landing):
        word = None
        for write_landing, write_table, write_bin, write_word in self.pending_writes:
            if write_table is table and write_bin == bin_number and write_landing < landing:
                word = write_word
        return word

    def finish(self):
        """Run the pipeline dry so that every output is known."""
        for _ in range(latency(self.iterations) + 1):
            self.step()
