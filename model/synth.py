import numpy as np

import fdp_model as fdp

PITCH = 56
WINDOW = 12


# frames

def make_frame(seed, width=320, height=240, faces=6):
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:width].astype(float)

    # background and gradients
    image = 100 + rng.uniform(-40, 40) * x / width + rng.uniform(-40, 40) * y / height
    for _ in range(3):
        fx, fy = rng.uniform(-0.02, 0.02, 2)
        image += rng.uniform(5, 20) * np.sin(2 * np.pi * (fx * x + fy * y) + rng.uniform(0, 2 * np.pi))

    # elliptical blobs with darker eyes and mouth
    for _ in range(faces):
        cx, cy = rng.uniform(0.1, 0.9) * width, rng.uniform(0.1, 0.9) * height
        rx = rng.uniform(8, 36)
        ry = rx * rng.uniform(1.15, 1.4)
        angle = rng.uniform(-0.4, 0.4)
        contrast = rng.choice([-1, 1]) * rng.uniform(50, 90)
        u = ((x - cx) * np.cos(angle) + (y - cy) * np.sin(angle)) / rx
        v = (-(x - cx) * np.sin(angle) + (y - cy) * np.cos(angle)) / ry
        image += contrast * np.clip((1 - np.hypot(u, v)) / 0.15, 0, 1)
        for ex in (-0.4, 0.4):
            image -= 40 * np.clip((1 - np.hypot((u - ex) / 0.18, (v + 0.25) / 0.12)) / 0.3, 0, 1)
        image -= 30 * np.clip((1 - np.hypot(u / 0.4, (v - 0.45) / 0.08)) / 0.3, 0, 1)

    image += rng.normal(0, 4, image.shape)
    return np.clip(np.rint(image), 0, 255).astype(np.uint8)


# tiler

def level_size(extent, step):
    # level pixel X needs source pixels floor(X*S/4096) and the one after it
    return ((extent - 1) * 4096 - 1) // step + 1


def tile_origins(extent, step):
    size = level_size(extent, step)
    return [PITCH * t for t in range(max(0, (size - WINDOW) // PITCH + 1))]


def tile_descriptor(ox, oy, step, level=0, frame=0, last=False):
    ix, _ = fdp.axis_samples(ox, step)
    iy, _ = fdp.axis_samples(oy, step)
    width, height = int(ix[-1]) + 2, int(iy[-1]) + 2
    if width > 512 or height > 512 or ox > 0x7FF or oy > 0x7FF:
        raise ValueError(f"tile at ({ox}, {oy}) with step {step} does not fit a descriptor")
    return fdp.Descriptor(step, ox, oy, width, height, level, frame, last)


def tile_frame(image, step, level=0, frame=0, last=True):
    height, width = image.shape
    descriptors = [tile_descriptor(ox, oy, step, level, frame)
                   for oy in tile_origins(height, step) for ox in tile_origins(width, step)]
    if descriptors:
        descriptors[-1].last = last
    return descriptors


def frame_descriptors(image, steps, frame=0):
    descriptors = []
    for level, step in enumerate(steps):
        descriptors += tile_frame(image, step, level, frame, last=False)
    if not descriptors:
        raise ValueError("no level of this frame holds a window")
    descriptors[-1].last = True
    return descriptors


def frame_beats(image, steps, frame=0, padding=0):
    beats = []
    for descriptor in frame_descriptors(image, steps, frame):
        beats += fdp.beats_for_tile(descriptor, image, padding)
    return beats


def level_tiles(image, steps):
    return [(descriptor, fdp.resample(descriptor, fdp.source_tile(descriptor, image)))
            for descriptor in frame_descriptors(image, steps)]


# weights

def calibrate(acc, target):
    # bias centres each channel, then one layer shift and per-channel scales map the
    # 97th percentile of |acc + bias| to the target
    bias = -np.rint(np.median(acc, axis=0)).astype(np.int64)
    spread = np.maximum(np.percentile(np.abs(acc + bias), 97, axis=0), 1.0)
    ratio = np.asarray(target, float) / spread
    shift = 31
    while shift > 0 and np.rint(ratio * 2.0 ** shift).max() > 0xFFFF:
        shift -= 1
    scale = np.clip(np.rint(ratio * 2.0 ** shift), 1, 0xFFFF).astype(np.int64)
    return bias, scale, shift


def calibrate_stage(rng, specs, inputs, layers, shifts):
    x = [(np.asarray(pixels, np.int64) - 128)[:, :, None] for pixels in inputs]
    for spec in specs:
        weight = np.clip(np.rint(rng.normal(0, 40, spec.shape)), -128, 127).astype(np.int64)
        accs = [fdp.convolve(item, weight, spec.stride) for item in x]
        flat = np.concatenate([acc.reshape(-1, spec.channels) for acc in accs])

        target = np.full(spec.channels, 100)
        if not spec.relu:
            target[1:] = 48
        bias, scale, shift = calibrate(flat, target)

        layers[spec.name] = fdp.Layer(weight, bias, scale)
        shifts[fdp.LAYER_SPECS.index(spec)] = shift
        x = [fdp.requantize(acc, bias, scale, shift, spec.relu) for acc in accs]


def calibration_tiles(seed):
    image = make_frame(seed, 256, 192, faces=8)
    return [tile for _, tile in level_tiles(image, (4096, 6144))]


def make_weights(seed=1, crops_per_tile=12):
    rng = np.random.default_rng(seed)
    tiles = calibration_tiles(seed + 1000)
    layers = {}
    shifts = [0] * 7

    calibrate_stage(rng, fdp.STAGE_ONE, tiles, layers, shifts)

    everything = fdp.Regs(t1=-128, shifts=tuple(shifts))
    crops = []
    for tile in tiles:
        candidates = fdp.stage_one(tile, layers, everything)
        for n in rng.choice(len(candidates), min(crops_per_tile, len(candidates)), replace=False):
            crops.append(fdp.crop(tile, candidates[n].box))
    calibrate_stage(rng, fdp.STAGE_TWO, crops, layers, shifts)
    return layers, tuple(shifts)


# thresholds

def stage_one_scores(tiles, layers, regs):
    scores = [fdp.stage_one_head(tile, layers, regs)[:, :, 0].ravel() for tile in tiles]
    return np.sort(np.concatenate(scores))


def stage_two_scores(tiles, layers, regs):
    scores = [fdp.stage_two(fdp.crop(tile, candidate.box), layers, regs)[0]
              for tile in tiles for candidate in fdp.stage_one(tile, layers, regs)]
    return np.sort(np.asarray(scores, np.int64))


def threshold_for_rate(scores, rate):
    scores = np.asarray(scores)
    for threshold in range(-128, 128):
        if np.mean(scores >= threshold) <= rate:
            return threshold
    return 127
