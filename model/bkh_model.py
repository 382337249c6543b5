from dataclasses import dataclass, field
from fractions import Fraction

BINS = 16
THRESHOLDS = BINS - 1
STRIPES = 4
PIXEL_MAX = 1023
RESULT_MAX = 4095
FIELD_MAX = 65535
RECORD_BITS = 42
SETTING_WORDS = 1 + BINS
STEPPINGS = ("a0", "b0", "b1")
OPAQUE_COVERAGE = 4091  # B1 keeps nothing of the stored word from here on


@dataclass
class Settings:
    width: int
    height: int
    thresholds: list = field(default_factory=lambda: [0] * THRESHOLDS)
    radii: list = field(default_factory=lambda: [0] * BINS)
    reciprocals: list = field(default_factory=lambda: [32768] * BINS)

    def check(self):
        if self.width % 4 or not 8 <= self.width <= 1024:
            raise ValueError(f"WIDTH {self.width} is not a multiple of 4 from 8 to 1024")
        if not 1 <= self.height <= 1024:
            raise ValueError(f"HEIGHT {self.height} is not from 1 to 1024")
        if len(self.thresholds) != THRESHOLDS or len(self.radii) != BINS or len(self.reciprocals) != BINS:
            raise ValueError("settings need 15 thresholds, 16 radii and 16 reciprocals")
        for value in self.thresholds:
            if not 0 <= value <= 1023:
                raise ValueError(f"threshold {value} is not 10 bits")
        for value in self.radii:
            if not 0 <= value <= 7:
                raise ValueError(f"radius {value} is not 3 bits")
        for value in self.reciprocals:
            if not 0 <= value <= 65535:
                raise ValueError(f"reciprocal {value} is not 16 bits")


# FORMATS

def pack_pixel(red, green, blue, depth, matte):
    return red | green << 10 | blue << 20 | depth << 30 | matte << 40


def unpack_pixel(word):
    return (word & 0x3FF, word >> 10 & 0x3FF, word >> 20 & 0x3FF, word >> 30 & 0x3FF, word >> 40 & 0xFF)


def pack_record(red, green, blue, matte, bin_index):
    return red | green << 10 | blue << 20 | matte << 30 | bin_index << 38


def unpack_record(word):
    return (word & 0x3FF, word >> 10 & 0x3FF, word >> 20 & 0x3FF, word >> 30 & 0xFF, word >> 38 & 0xF)


def pack_result(red, green, blue, coverage):
    return red | green << 12 | blue << 24 | coverage << 36


def unpack_result(word):
    return (word & 0xFFF, word >> 12 & 0xFFF, word >> 24 & 0xFFF, word >> 36 & 0xFFF)


def pack_output(red, green, blue, row_tag):
    return red | green << 10 | blue << 20 | (row_tag & 0x3FF) << 30


def settings_words(settings):
    words = [settings.width | settings.height << 11]
    for bin_index in range(BINS):
        words.append(settings.reciprocals[bin_index] | settings.radii[bin_index] << 16)
    return words


# FRONT END

def bin_of(depth, thresholds):
    return sum(1 for threshold in thresholds if depth >= threshold)


def premultiply(channel, matte):
    return (channel * matte + 127) // 255


def record_of(pixel, thresholds):
    red, green, blue, depth, matte = unpack_pixel(pixel)
    return pack_record(premultiply(red, matte), premultiply(green, matte), premultiply(blue, matte),
                       matte, bin_of(depth, thresholds))


def overlap(window_rows):
    return (window_rows - 1) // 2


def stripe_records(rows, settings, stripe, window_rows=7):
    """Records of one stripe, one list of SW + 2*overlap per image row; rows hold image pixels."""
    stripe_width = settings.width // 4
    margin = overlap(window_rows)
    first_column = stripe * stripe_width - margin
    result = []
    for row in rows:
        records = []
        for position in range(stripe_width + 2 * margin):
            column = first_column + position
            if 0 <= column < settings.width:
                records.append(record_of(row[column], settings.thresholds))
            else:
                records.append(0)
        result.append(records)
    return result


def stripe_link(frames, settings_list, stripe, window_rows=7):
    """Words on one st_ link: (data, setting, last), settings ahead of every frame."""
    words = []
    for rows, settings in zip(frames, settings_list):
        for word in settings_words(settings):
            words.append((word, 1, 0))
        for records in stripe_records(rows, settings, stripe, window_rows):
            for position, record in enumerate(records):
                words.append((record, 0, int(position == len(records) - 1)))
    return words


# SLICE

def widen_matte(matte):
    return (matte * 1023 + 127) // 255


def widen_matte_logic(matte):
    return 4 * matte + int(matte >= 43) + int(matte >= 128) + int(matte >= 213)


def clamp_radius(radius, window_rows=7):
    return min(radius, window_rows)


def half_widths(radius, window_rows=7):
    """Half-width per row offset -overlap..+overlap, None outside the disc."""
    radius = clamp_radius(radius, window_rows)
    margin = overlap(window_rows)
    widths = []
    for offset in range(-margin, margin + 1):
        if 4 * offset * offset > radius * radius:
            widths.append(None)
            continue
        half = 0
        while 4 * (half + 1) ** 2 + 4 * offset * offset <= radius * radius:
            half += 1
        widths.append(half)
    return widths


def disc_count(radius, window_rows=7):
    return sum(2 * half + 1 for half in half_widths(radius, window_rows) if half is not None)


def scale(disc_sum, reciprocal):
    return min(RESULT_MAX, (disc_sum * reciprocal + 4096) // 8192)


def row_mask(records):
    mask = 0
    for record in records:
        if unpack_record(record)[3]:
            mask |= 1 << unpack_record(record)[4]
    return mask


def sweep_bins(masks, row, height, window_rows=7):
    margin = overlap(window_rows)
    union = 0
    for other in range(row - margin, row + margin + 1):
        if 0 <= other < height:
            union |= masks[other]
    bins = [bin_index for bin_index in range(BINS - 1, -1, -1) if union >> bin_index & 1]
    return bins or [0]


def prefix_sums(records, bin_index):
    """Running sums of the masked (R, G, B, widened matte) of one stripe row."""
    sums = [(0, 0, 0, 0)]
    for record in records:
        red, green, blue, matte, record_bin = unpack_record(record)
        last = sums[-1]
        if record_bin == bin_index:
            sums.append((last[0] + red, last[1] + green, last[2] + blue, last[3] + widen_matte(matte)))
        else:
            sums.append(last)
    return sums


def bin_results(frames, settings_list, stripe, window_rows=7):
    """Results on one res_ link: (result, first, last, end, frame)."""
    margin = overlap(window_rows)
    results = []
    for rows, settings in zip(frames, settings_list):
        stripe_width = settings.width // 4
        stripe_rows = stripe_records(rows, settings, stripe, window_rows)
        masks = [row_mask(records) for records in stripe_rows]
        frame_start = True
        for row in range(settings.height):
            bins = sweep_bins(masks, row, settings.height, window_rows)
            for sweep, bin_index in enumerate(bins):
                widths = half_widths(settings.radii[bin_index], window_rows)
                reciprocal = settings.reciprocals[bin_index]
                spans = []
                for offset, half in zip(range(-margin, margin + 1), widths):
                    image_row = row + offset
                    if half is not None and 0 <= image_row < settings.height:
                        spans.append((half, prefix_sums(stripe_rows[image_row], bin_index)))
                for column in range(stripe_width):
                    disc = [0, 0, 0, 0]
                    for half, sums in spans:
                        high = sums[column + margin + half + 1]
                        low = sums[column + margin - half]
                        for channel in range(4):
                            disc[channel] += high[channel] - low[channel]
                    result = pack_result(*(scale(value, reciprocal) for value in disc))
                    results.append((result,
                                    int(sweep == 0),
                                    int(sweep == len(bins) - 1),
                                    int(column == stripe_width - 1),
                                    int(frame_start)))
                    frame_start = False
    return results


# COMPOSITOR

def kept_share(coverage, stepping="a0"):
    """Share of each stored field, in parts of 4,096, that the over operation keeps."""
    if stepping not in STEPPINGS:
        raise ValueError(f"stepping {stepping} is not one of {', '.join(STEPPINGS)}")
    if stepping == "b1" and coverage >= OPAQUE_COVERAGE:
        return 0
    return 4096 - coverage


def over(fields, result, first, stepping="a0"):
    """New running fields (CR, CG, CB, CA) after one result."""
    if first:
        fields = (0, 0, 0, 0)
    channels = unpack_result(result)
    kept = kept_share(channels[3], stepping)
    return tuple(min(FIELD_MAX, channel + (kept * stored + 2048) // 4096)
                 for channel, stored in zip(channels, fields))


def final(fields):
    red, green, blue, coverage = fields
    if coverage == 0:
        return (0, 0, 0)
    return tuple(min(PIXEL_MAX, (color * 1023 + coverage // 2) // coverage) for color in (red, green, blue))


def compose(results, stripe_width_list, stepping="a0"):
    """Output words of one lane: (tdata, tlast), given its results and the stripe width of each frame."""
    outputs = []
    frame = -1
    row = 0
    column = 0
    accumulators = {}
    for result, first, last, end, frame_start in results:
        if frame_start:
            frame += 1
            row = 0
            column = 0
        stripe_width = stripe_width_list[frame]
        fields = over(accumulators.get(column, (0, 0, 0, 0)), result, first, stepping)
        if last:
            red, green, blue = final(fields)
            outputs.append((pack_output(red, green, blue, row), int(column == stripe_width - 1)))
        else:
            accumulators[column] = fields
        if end:
            if last:
                row += 1
            column = 0
        else:
            column += 1
    return outputs


# WHOLE BLOCK

def split_frames(pixels, settings_list):
    frames = []
    position = 0
    for settings in settings_list:
        rows = []
        for _ in range(settings.height):
            rows.append(pixels[position:position + settings.width])
            position += settings.width
        frames.append(rows)
    if position != len(pixels):
        raise ValueError(f"{len(pixels)} pixels given, settings need {position}")
    return frames


def run(pixels, settings_list, window_rows=7, stepping="a0"):
    """The four output streams, each a list of (tdata, tlast)."""
    for settings in settings_list:
        settings.check()
    frames = split_frames(pixels, settings_list)
    widths = [settings.width // 4 for settings in settings_list]
    streams = []
    for stripe in range(STRIPES):
        results = bin_results(frames, settings_list, stripe, window_rows)
        streams.append(compose(results, widths, stepping))
    return streams


def reference_reciprocals(radii, window_rows=7):
    return [min(65535, round(32768 / disc_count(radius, window_rows))) for radius in radii]


# KEPT SHARE AGAINST EXACT COMPOSITING

def disc_sums(radius, window_rows=7):
    """Every disc sum of the widened matte that a disc of this radius can hold, as a bit mask."""
    widened = {widen_matte(matte) for matte in range(256)}
    sums = 1
    for _ in range(disc_count(radius, window_rows)):
        sums = sum_masks(sums, widened)
    return sums


def sum_masks(sums, values):
    result = 0
    for value in values:
        result |= sums << value
    return result


def kept_share_errors(window_rows=7):
    """Worst |kept share - exact| in parts of 4,096 by coverage class, and the count of partly covered discs
    that reach the opaque coverage, per radius."""
    worst = {stepping: {"below": Fraction(0), "partial": Fraction(0), "full": Fraction(0)}
             for stepping in ("a0", "b1")}
    partial_opaque = {}
    for radius in range(8):
        pixels = disc_count(radius, window_rows)
        reciprocal = reference_reciprocals([radius], window_rows)[0]
        full_sum = PIXEL_MAX * pixels
        sums = disc_sums(radius, window_rows)
        partial_opaque[radius] = 0
        for disc_sum in range(full_sum + 1):
            if not sums >> disc_sum & 1:
                continue
            coverage = scale(disc_sum, reciprocal)
            exact = Fraction(4096 * (full_sum - disc_sum), full_sum)
            if disc_sum == full_sum:
                group = "full"
            elif coverage >= OPAQUE_COVERAGE:
                group = "partial"
                partial_opaque[radius] += 1
            else:
                group = "below"
            for stepping, table in worst.items():
                error = abs(kept_share(coverage, stepping) - exact)
                table[group] = max(table[group], error)
    return worst, partial_opaque


def least_opaque_reciprocal(radius, window_rows=7):
    """Least reciprocal with which a fully covered disc reaches the opaque coverage."""
    full_sum = PIXEL_MAX * disc_count(radius, window_rows)
    return next(reciprocal for reciprocal in range(65536) if scale(full_sum, reciprocal) >= OPAQUE_COVERAGE)
