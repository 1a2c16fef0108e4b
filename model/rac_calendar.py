"""Calendar builders for the model's cases and tests."""

from fractions import Fraction

from rac_model import (CHANNELS, OWNER_IDLE, OWNER_OVERHEAD, QUARTERS, SF_CYCLES,
                       is_channel, pack_entry)

IDLE_ENTRY = pack_entry([OWNER_IDLE] * QUARTERS)

OVERHEAD = CHANNELS
IDLE = CHANNELS + 1
CLASS_CODES = list(range(CHANNELS)) + [OWNER_OVERHEAD, OWNER_IDLE]


def is_parity(entry, fec_block, fec_parity):
    return entry % fec_block >= fec_block - fec_parity


def non_parity_entries(fec_block, fec_parity):
    return [e for e in range(SF_CYCLES) if not is_parity(e, fec_block, fec_parity)]


def line_entries(fec_block, fec_parity, spacing=1):
    """Entries that a line of 1/spacing of the full rate sends.

    Every spacing-th non-parity entry is used, so each used entry is followed
    by at least spacing - 1 empty ones and can hold up to spacing quarters of
    one channel within part 1 of the rule.
    """
    return non_parity_entries(fec_block, fec_parity)[::spacing]


def spread(counts, fec_block, fec_parity, spacing=1, overhead=None, fixed=None,
           exclude=None):
    """Spread each channel's quarters evenly over the quarters of a line.

    counts gives the quarters of each channel in the non-parity entries.
    fixed maps an entry to its four owner codes, set by hand, and its channel
    quarters count towards counts. exclude maps a channel to entries that it
    must not own. overhead is the number of overhead quarters, and None fills
    every quarter of the line that no channel takes.
    """
    fixed = fixed or {}
    exclude = exclude or {}
    calendar = [IDLE_ENTRY] * SF_CYCLES
    quota = list(counts)
    for entry, owners in fixed.items():
        calendar[entry] = pack_entry(owners)
        if is_parity(entry, fec_block, fec_parity):
            continue
        for owner in owners:
            if is_channel(owner):
                quota[owner] -= 1
    if min(quota) < 0:
        raise ValueError("fixed entries hold more quarters than counts")

    slots = [(e, q) for e in line_entries(fec_block, fec_parity, spacing)
             if e not in fixed for q in range(QUARTERS)]
    spare = len(slots) - sum(quota)
    if spare < 0:
        raise ValueError(f"line has {len(slots)} free quarters for {sum(quota)}")
    if overhead is None:
        overhead = spare
    if overhead > spare:
        raise ValueError("no room for the overhead quarters")
    quota += [overhead, spare - overhead]

    # Largest deficit first, each class counted over the slots that it may own
    eligible = [[entry not in exclude.get(cls, ()) for entry, _ in slots]
                for cls in range(len(quota))]
    left = [sum(flags) for flags in eligible]
    share = [Fraction(quota[cls], max(left[cls], 1)) for cls in range(len(quota))]
    seen = [0] * len(quota)
    given = [0] * len(quota)
    owners = {}
    for index, (entry, quarter) in enumerate(slots):
        best = None
        best_key = None
        for cls in range(len(quota)):
            if not eligible[cls][index]:
                continue
            seen[cls] += 1
            if given[cls] >= quota[cls]:
                continue

            # A class with as many quarters owed as slots left must take this one
            urgent = quota[cls] - given[cls] >= left[cls] - seen[cls] + 1
            key = (urgent, seen[cls] * share[cls] - given[cls])
            if best is None or key > best_key:
                best, best_key = cls, key
        if best is None:
            raise ValueError(f"no owner left for entry {entry} quarter {quarter}")
        given[best] += 1
        owners.setdefault(entry, [OWNER_IDLE] * QUARTERS)[quarter] = CLASS_CODES[best]
    if given != quota:
        raise ValueError("quarters left over after the last entry")

    for entry, codes in owners.items():
        calendar[entry] = pack_entry(codes)
    return calendar


def single_owner(channel, entries):
    """Calendar in which a channel owns quarter 0 of each listed entry."""
    calendar = [IDLE_ENTRY] * SF_CYCLES
    for entry in entries:
        calendar[entry] = pack_entry([channel] + [OWNER_IDLE] * (QUARTERS - 1))
    return calendar


# Calendars that break the rule on purpose

def burst_calendar(counts, fec_block, fec_parity, channel, first, entries=2):
    """A channel owns every quarter of some entries in a row, which breaks part 1.

    The channel is kept out of the entries after the burst until its backlog
    has drained, so only the burst itself makes late words.
    """
    drain = 3 * entries
    return spread(counts, fec_block, fec_parity,
                  fixed={first + k: [channel] * QUARTERS for k in range(entries)},
                  exclude={channel: range(first + entries, first + entries + drain)})


def swap_pair(counts, fec_block, channel):
    """Two calendars with G = 1 that meet across parity entry 255.

    The old one gives the channel all of entry 254 and the new one all of
    entry 0. Each keeps part 1 when it follows itself, but the old one breaks
    part 2 and a swap from it to the new one puts eight quarters in three
    entries.
    """
    old = spread(counts, fec_block, 1, fixed={SF_CYCLES - 2: [channel] * QUARTERS},
                 exclude={channel: [0, 1, 2, 251, 252, 253]})
    new = spread(counts, fec_block, 1, fixed={0: [channel] * QUARTERS},
                 exclude={channel: [1, 2, 3, 252, 253, 254]})
    return old, new
