import numpy as np

CHUNK_BYTES = 65536

# share of each texture kind in the mix, by bytes
MIX = (
    ("bc1_color", 0.30),
    ("bc5_normal", 0.15),
    ("bc4_mask", 0.10),
    ("rgba_image", 0.15),
    ("rgba_normal", 0.05),
    ("rgba_tiled", 0.10),
    ("flat", 0.05),
    ("bc7_noise", 0.10),
)


def smooth_field(rng, height, width, cell):
    rows = height // cell + 2
    columns = width // cell + 2
    grid = rng.random((rows, columns))
    y = np.arange(height) / cell
    x = np.arange(width) / cell
    y0 = y.astype(int)
    x0 = x.astype(int)
    fy = (y - y0)[:, None]
    fx = (x - x0)[None, :]
    top = grid[y0][:, x0] * (1 - fx) + grid[y0][:, x0 + 1] * fx
    bottom = grid[y0 + 1][:, x0] * (1 - fx) + grid[y0 + 1][:, x0 + 1] * fx
    return top * (1 - fy) + bottom * fy


def detail_field(rng, height, width):
    field = np.zeros((height, width))
    weight = 1.0
    total = 0.0
    for cell in (64, 16, 4):
        if cell < min(height, width) * 2 or cell == 4:
            field += weight * smooth_field(rng, height, width, cell)
            total += weight
        weight *= 0.5
    return field / total


def color_image(rng, height, width):
    base = rng.integers(20, 236, size=3)
    tint = rng.integers(-60, 61, size=3)
    shade = detail_field(rng, height, width)[..., None]
    gradient = (np.arange(height)[:, None, None] / height) * rng.uniform(-40, 40, size=3)
    noise = rng.normal(0, rng.choice([1.5, 4.0, 8.0, 16.0]), size=(height, width, 3))
    image = base + tint * (shade - 0.5) * 2 + gradient + noise

    # flat areas such as painted masks and backgrounds
    if rng.random() < 0.5:
        mask = smooth_field(rng, height, width, 32) < rng.uniform(0.2, 0.45)
        image[mask] = rng.integers(0, 256, size=3)
    return np.clip(image, 0, 255)


def height_normals(rng, height, width):
    surface = detail_field(rng, height, width) * rng.uniform(4, 24)
    dx = np.roll(surface, -1, axis=1) - surface
    dy = np.roll(surface, -1, axis=0) - surface
    normal = np.stack([-dx, -dy, np.ones_like(surface)], axis=-1)
    normal /= np.linalg.norm(normal, axis=-1, keepdims=True)
    return np.clip(np.rint(127.5 + 127.5 * normal), 0, 255)


def blocks_of(image):
    height, width = image.shape[:2]
    channels = image.shape[2]
    blocks = image.reshape(height // 4, 4, width // 4, 4, channels).swapaxes(1, 2)
    return blocks.reshape(-1, 16, channels)


def bc1_blocks(image):
    blocks = blocks_of(image)
    high = blocks.max(axis=1)
    low = blocks.min(axis=1)
    scale = np.array([31, 63, 31]) / 255.0
    shift = np.array([11, 5, 0])
    color0 = (np.rint(high * scale).astype(np.int64) << shift).sum(axis=1)
    color1 = (np.rint(low * scale).astype(np.int64) << shift).sum(axis=1)
    span = high - low
    length = (span * span).sum(axis=1)
    length[length == 0] = 1
    t = ((blocks - low[:, None, :]) * span[:, None, :]).sum(axis=2) / length[:, None]
    step = np.clip(np.rint(t * 3), 0, 3).astype(np.int64)
    index = np.array([1, 3, 2, 0])[step]
    index[color0 == color1] = 0
    bits = (index << (2 * np.arange(16))).sum(axis=1)
    out = np.zeros((len(blocks), 8), dtype=np.uint8)
    out[:, 0] = color0 & 255
    out[:, 1] = color0 >> 8
    out[:, 2] = color1 & 255
    out[:, 3] = color1 >> 8
    for k in range(4):
        out[:, 4 + k] = (bits >> (8 * k)) & 255
    return out


def bc4_blocks(channel):
    blocks = blocks_of(channel[..., None])[..., 0]
    high = blocks.max(axis=1)
    low = blocks.min(axis=1)
    span = np.maximum(high - low, 1)
    step = np.clip(np.rint((high[:, None] - blocks) / span[:, None] * 7), 0, 7).astype(np.int64)
    index = np.where(step == 0, 0, np.where(step == 7, 1, step + 1))
    index[high == low] = 0
    bits = (index << (3 * np.arange(16))).sum(axis=1)
    out = np.zeros((len(blocks), 8), dtype=np.uint8)
    out[:, 0] = high.astype(np.int64)
    out[:, 1] = low.astype(np.int64)
    for k in range(6):
        out[:, 2 + k] = (bits >> (8 * k)) & 255
    return out


def texture(rng, kind):
    side = int(rng.choice([32, 64, 64, 128, 128]))
    height = side
    width = side * int(rng.choice([1, 1, 2]))

    # every kind gives height * width bytes, so the shares hold by bytes
    if kind == "bc1_color":
        return bc1_blocks(color_image(rng, height, 2 * width)).tobytes()
    if kind == "bc5_normal":
        normal = height_normals(rng, height, width)
        x = bc4_blocks(normal[..., 0])
        y = bc4_blocks(normal[..., 1])
        return np.concatenate([x, y], axis=1).tobytes()
    if kind == "bc4_mask":
        mask = color_image(rng, height, 2 * width)[..., 0]
        return bc4_blocks(mask).tobytes()
    if kind == "rgba_image":
        image = color_image(rng, height // 2, width // 2)
        alpha = np.full(image.shape[:2] + (1,), 255.0)
        return np.concatenate([image, alpha], axis=2).astype(np.uint8).tobytes()
    if kind == "rgba_normal":
        normal = height_normals(rng, height // 2, width // 2)
        alpha = np.full(normal.shape[:2] + (1,), 255.0)
        return np.concatenate([normal, alpha], axis=2).astype(np.uint8).tobytes()
    if kind == "rgba_tiled":
        tile_height = int(rng.choice([2, 4, 8, 16]))
        tile_width = int(rng.choice([4, 8, 16]))
        tile = color_image(rng, tile_height, tile_width)
        alpha = np.full(tile.shape[:2] + (1,), 255.0)
        tile = np.concatenate([tile, alpha], axis=2).astype(np.uint8)
        rows = height // 2
        columns = width // 2
        image = np.tile(tile, (rows // tile_height + 1, columns // tile_width + 1, 1))
        return image[:rows, :columns].tobytes()
    if kind == "flat":
        value = rng.integers(0, 256, size=4, dtype=np.uint8)
        return np.tile(value, (height // 2) * (width // 2)).tobytes()
    if kind == "bc7_noise":
        blocks = rng.integers(0, 256, size=((height // 4) * (width // 4), 16), dtype=np.uint8)
        blocks[:, 0] = 1 << int(rng.integers(0, 8))
        return blocks.tobytes()
    raise ValueError(kind)


def generate_parts(seed, size=CHUNK_BYTES):
    """The (kind, bytes) textures of one chunk, cut to size bytes in all."""
    rng = np.random.default_rng(seed)
    kinds = [kind for kind, _ in MIX]
    shares = np.array([share for _, share in MIX])
    parts = []
    total = 0
    while total < size:
        kind = kinds[int(rng.choice(len(kinds), p=shares / shares.sum()))]
        part = texture(rng, kind)[:size - total]
        parts.append((kind, part))
        total += len(part)
    return parts


def generate(seed, size=CHUNK_BYTES):
    """One chunk of texture-like data, the same for the same seed."""
    return b"".join(part for _, part in generate_parts(seed, size))
