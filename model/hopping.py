# Hop offsets from the Gold sequence, preamble tones per group
GOLD_OFFSET = 1600
HOP_ENTRIES = 128
BALANCE_DIVISOR = 8


def gold_sequence(c_init, length):
    total = length + GOLD_OFFSET
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(total - 31):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + GOLD_OFFSET] + x2[n + GOLD_OFFSET]) % 2 for n in range(length)]


def hop_table(cell_id):
    return hop_offsets(gold_sequence(cell_id, 10 * HOP_ENTRIES))


def hop_offsets(c):
    """h(0) to h(127) from the sequence c(0) to c(1279)."""
    table = [0] * HOP_ENTRIES
    f = 0
    for t in range(HOP_ENTRIES):
        word = sum(c[10 * t + i] << (i - 1) for i in range(1, 10))
        f = (f + word % 11 + 1) % 12
        if t > 0:
            table[t] = f
    return table


def tone_offset(preamble, group_mod, hop):
    x = (preamble % 12 + hop) % 12
    if group_mod >= 1:
        x ^= 1
    if group_mod >= 2:
        x = (x + 6) % 12
    if group_mod == 3:
        x ^= 1
    return x


def tone(preamble, group_mod, hop):
    return 12 * (preamble // 12) + tone_offset(preamble, group_mod, hop)


def upward(preamble, group_mod, hop):
    """Whether the hop into group_mod (1 to 3) goes up in frequency."""
    return tone_offset(preamble, group_mod, hop) > tone_offset(preamble, group_mod - 1, hop)


def outer_upward(offset, hop):
    """Whether the outer hop of a preamble at this block offset goes up in frequency."""
    return (offset + hop) % 12 < 6


def balance_flags(hops):
    """fine[k][q]: the outer hops of offset q balance within R/8 over R = 2^k repetitions."""
    # Offsets q and q + 6 always hop in opposite directions, so six counts of
    # upward hops give every imbalance, and R = 1 never balances.
    upward_counts = [0] * 6
    flags = [[False] * 12]
    for t, hop in enumerate(hops):
        for offset in range(6):
            upward_counts[offset] += outer_upward(offset, hop)

        # latched after h(2^k - 1), k = 1 to 7
        repetitions = t + 1
        if t and t & repetitions == 0:
            half = [BALANCE_DIVISOR * abs(2 * count - repetitions) <= repetitions
                    for count in upward_counts]
            flags.append(half + half)
    return flags
