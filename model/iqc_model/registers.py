"""Register map as seen from the AHB-Lite port."""

CTRL = 0x000
STATUS = 0x004
TONE_COUNT = 0x008
CHAIN_MASK = 0x00C
SETTLE_A = 0x010
SETTLE_B = 0x014
GUARD_A = 0x018
GUARD_B = 0x01C
COND_THRESH = 0x020
PIVOT_FLOOR = 0x024
COEF_VALID = 0x028
STROBES_MISSED = 0x02C
PERF0 = 0x030
PERF1 = 0x034
TONE_BASE = 0x400
TONE_END = 0x4FC
RESULT_BASE = 0x800
RESULT_END = 0xFFC

# Configuration registers: width and reset value
CONFIG = {
    TONE_COUNT: (7, 0),
    CHAIN_MASK: (4, 0),
    SETTLE_A: (16, 64),
    SETTLE_B: (16, 48),
    GUARD_A: (18, 8192),
    GUARD_B: (18, 6144),
    COND_THRESH: (16, 0x8000),
    PIVOT_FLOOR: (32, 448),
}

# CTRL bits
CTRL_START = 1 << 0
CTRL_ABORT = 1 << 1
CTRL_RATE = 1 << 2
CTRL_IRQ_EN = 1 << 3

# STATUS bits
STATUS_BUSY = 1 << 0
STATUS_DONE = 1 << 1
STATUS_START_ERR = 1 << 2
STATUS_FIT_FAIL = 1 << 3
STATUS_DP_CLK_RUN = 1 << 4
STATUS_DP_RESET = 1 << 5
STATUS_RATE_APPLIED = 1 << 6
STATUS_ABORTED = 1 << 7
STATUS_W1C = STATUS_DONE | STATUS_START_ERR | STATUS_FIT_FAIL | STATUS_ABORTED

MIN_TONES = 8
MAX_TONES = 64

OKAY = "OKAY"
ERROR = "ERROR"


READ_ONLY = (COEF_VALID, STROBES_MISSED, PERF0, PERF1)

# STATUS bits that follow the datapath rather than reset with hresetn
STATUS_LIVE = STATUS_DP_CLK_RUN | STATUS_DP_RESET | STATUS_RATE_APPLIED | 0xF000


def reset_value(address):
    """Value read after hresetn; for STATUS, the bits outside STATUS_LIVE."""
    if address in CONFIG:
        return CONFIG[address][1]
    if address in (CTRL, STATUS, COEF_VALID, STROBES_MISSED, PERF0, PERF1):
        return 0
    raise ValueError(f"no reset value at 0x{address:03x}")


def config_read(address, written):
    width = CONFIG[address][0]
    return written & ((1 << width) - 1)


def ctrl_read(written):
    return written & (CTRL_RATE | CTRL_IRQ_EN)


def status_word(busy=False, done=False, start_err=False, fit_fail_bits=0,
                dp_clk_run=True, dp_reset=False, rate_applied=0, aborted=False,
                chain_in_progress=0):
    word = 0
    word |= STATUS_BUSY if busy else 0
    word |= STATUS_DONE if done else 0
    word |= STATUS_START_ERR if start_err else 0
    word |= STATUS_FIT_FAIL if fit_fail_bits else 0
    word |= STATUS_DP_CLK_RUN if dp_clk_run else 0
    word |= STATUS_DP_RESET if dp_reset else 0
    word |= STATUS_RATE_APPLIED if rate_applied else 0
    word |= STATUS_ABORTED if aborted else 0
    word |= (fit_fail_bits & 0xF) << 8
    word |= (chain_in_progress & 0xF) << 12
    return word


def start_outcome(busy, tone_count, chain_mask, dp_reset=False, dp_clk_run=True):
    """What a CTRL write with START=1 does: 'ignored', 'refused' or 'started'.

    'ignored' and 'refused' both set STATUS.START_ERR and answer OKAY. A START
    with ABORT while busy is 'ignored' and aborts the run.
    """
    if busy:
        return "ignored"
    if tone_count < MIN_TONES or tone_count > MAX_TONES:
        return "refused"
    if chain_mask & 0xF == 0:
        return "refused"
    if dp_reset or not dp_clk_run:
        return "refused"
    return "started"


def signed20(value):
    value &= 0xFFFFF
    return value - 0x100000 if value & 0x80000 else value


def tone_word(freq, amplitude):
    return ((amplitude & 0xFF) << 20) | (freq & 0xFFFFF)


def tone_read(written):
    return written & 0xFFFFFFF


def tone_fields(word):
    return signed20(word), (word >> 20) & 0xFF


def tone_freq_allowed(freq):
    """Frequency word rule of the tone table: a nonzero bin, not half the sample rate."""
    freq = signed20(freq)
    return freq % 1024 == 0 and freq != 0 and freq != -(1 << 19)


def result_address(entry, word):
    return RESULT_BASE + 32 * entry + 4 * word


def result_word(entry_bits, word):
    """32-bit word w of a 256-bit results entry."""
    return (entry_bits >> (32 * word)) & 0xFFFFFFFF


def is_mapped(address):
    if CTRL <= address <= PERF1:
        return True
    return TONE_BASE <= address <= TONE_END or RESULT_BASE <= address <= RESULT_END


def access_response(address, write, size=2, busy=False, wdata=0,
                    dp_reset=False, dp_clk_run=True):
    """OKAY or ERROR for one AHB transfer with no bridge request outstanding."""
    if size != 2 or address & 3:
        return ERROR
    if not is_mapped(address):
        return ERROR
    bridge = address in (PERF0, PERF1) or address >= TONE_BASE
    if bridge and (dp_reset or not dp_clk_run):
        return ERROR
    if not write:
        return OKAY
    if address >= RESULT_BASE or address in READ_ONLY:
        return ERROR
    if address >= TONE_BASE:
        if busy or not tone_freq_allowed(wdata):
            return ERROR
        return OKAY
    if address in CONFIG:
        return ERROR if busy else OKAY
    return OKAY
