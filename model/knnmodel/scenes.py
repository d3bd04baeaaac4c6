"""Generated corridor and warehouse-rack scenes: a voxel-filtered map tile and one lidar scan."""

import numpy as np

TILE_POINTS = 16384
SCAN_POINTS = 32768
BEAMS = 32
STEPS = 1024
LOWEST_BEAM_DEG = -25.0
HIGHEST_BEAM_DEG = 15.0
RANGE_NOISE_MM = 15.0


class Scene:
    def __init__(self, name, seed, map_points, scan_points, pose, voxel_mm, scan_dynamic, yaw_deg):
        self.name = name
        self.seed = seed
        self.map_points = map_points
        self.scan_points = scan_points
        self.pose = pose
        self.voxel_mm = voxel_mm
        self.scan_dynamic = scan_dynamic
        self.yaw_deg = yaw_deg

    def __repr__(self):
        return f"Scene({self.name}, seed {self.seed}, voxel {self.voxel_mm:.1f} mm)"


class Boxes:
    """Axis-aligned solid boxes in the building frame, millimetres."""

    def __init__(self):
        self.low = []
        self.high = []

    def add(self, x0, x1, y0, y1, z0, z1):
        self.low.append((min(x0, x1), min(y0, y1), min(z0, z1)))
        self.high.append((max(x0, x1), max(y0, y1), max(z0, z1)))

    def arrays(self):
        return np.array(self.low, dtype=np.float64), np.array(self.high, dtype=np.float64)


def rotation(roll, pitch, yaw):
    cr, sr, cp, sp, cy, sy = np.cos(roll), np.sin(roll), np.cos(pitch), np.sin(pitch), np.cos(yaw), np.sin(yaw)
    rz = np.array([[cy, -sy, 0], [sy, cy, 0], [0, 0, 1]])
    ry = np.array([[cp, 0, sp], [0, 1, 0], [-sp, 0, cp]])
    rx = np.array([[1, 0, 0], [0, cr, -sr], [0, sr, cr]])
    return rz @ ry @ rx


def beam_directions():
    elevation = np.radians(np.linspace(LOWEST_BEAM_DEG, HIGHEST_BEAM_DEG, BEAMS))
    azimuth = 2 * np.pi * np.arange(STEPS) / STEPS
    el, az = np.meshgrid(elevation, azimuth, indexing="ij")
    return np.stack([np.cos(el) * np.cos(az), np.cos(el) * np.sin(az), np.sin(el)], axis=-1).reshape(-1, 3)


def cast(boxes, origin, body):
    """Range along every beam of one revolution to the first box face it enters (inf for none).

    Each box is tried only on the azimuth steps that its corners span, seen from the sensor,
    which cuts the work about tenfold. Boxes close to the spin axis are tried on every step.
    """
    low, high = boxes
    directions = beam_directions() @ body.T
    safe = np.where(np.abs(directions) < 1e-12, 1e-12, directions)
    inverse = (1.0 / safe).reshape(BEAMS, STEPS, 3)
    distance = np.full((BEAMS, STEPS), np.inf)
    step_angle = 2 * np.pi * np.arange(STEPS) / STEPS

    corners = np.stack(np.meshgrid([0, 1], [0, 1], [0, 1], indexing="ij"), axis=-1).reshape(8, 3)
    for box_low, box_high in zip(low, high):
        near = (box_low[0] - 300 < origin[0] < box_high[0] + 300) and (box_low[1] - 300 < origin[1] < box_high[1] + 300)
        if near:
            steps = slice(None)
        else:
            local = (np.where(corners, box_high, box_low) - origin) @ body
            angle = np.arctan2(local[:, 1], local[:, 0])
            centre = np.arctan2(np.sin(angle).mean(), np.cos(angle).mean())
            offset = np.angle(np.exp(1j * (angle - centre)))
            if np.abs(offset).max() > 0.45 * np.pi:
                steps = slice(None)
            else:
                margin = 2 * (2 * np.pi / STEPS)
                relative = np.angle(np.exp(1j * (step_angle - centre)))
                steps = np.flatnonzero((relative >= offset.min() - margin) & (relative <= offset.max() + margin))
                if len(steps) == 0:
                    continue
        inv = inverse[:, steps]
        t1, t2 = (box_low - origin) * inv, (box_high - origin) * inv
        enter = np.minimum(t1, t2).max(axis=-1)
        leave = np.maximum(t1, t2).min(axis=-1)
        hit = np.where((leave >= enter) & (enter > 1.0), enter, np.inf)
        distance[:, steps] = np.minimum(distance[:, steps], hit)
    return distance.reshape(-1)


def sweep(boxes, body, origin, rng):
    """One lidar revolution in the building frame; returns hit points and the sensor-frame points."""
    distance = cast(boxes, origin, body)
    if not np.isfinite(distance).all():
        raise ValueError("lidar ray left the scene")
    measured = distance + rng.normal(0.0, RANGE_NOISE_MM, len(distance))
    rays = beam_directions()
    return origin + (rays @ body.T) * measured[:, None], rays * measured[:, None]


def voxel_keys(points, voxel):
    keys = np.floor(points / voxel).astype(np.int64)
    keys -= keys.min(axis=0)
    span = keys.max(axis=0) + 1
    return (keys[:, 0] * span[1] + keys[:, 1]) * span[2] + keys[:, 2]


def voxel_filter(points, voxel):
    _, inverse, counts = np.unique(voxel_keys(points, voxel), return_inverse=True, return_counts=True)
    sums = np.stack([np.bincount(inverse, weights=points[:, axis]) for axis in range(3)], axis=1)
    return sums / counts[:, None]


def make_tile(points, rng):
    """Largest voxel size (to 0.1 mm) that leaves at least TILE_POINTS, then a seeded trim to exactly that."""
    small, large = 20.0, 400.0
    while large - small > 0.1:
        middle = 0.5 * (small + large)
        if len(np.unique(voxel_keys(points, middle))) >= TILE_POINTS:
            small = middle
        else:
            large = middle
    centroids = voxel_filter(points, small)
    keep = np.sort(rng.choice(len(centroids), TILE_POINTS, replace=False))
    return np.floor(centroids[keep] + 0.5).astype(np.int16), small


def build_scene(name, seed, boxes, dynamic, path, sensor, rng):
    """Map from sweeps along a path, scan from one sweep at the sensor pose, both in the map frame."""
    yaw = np.radians(rng.uniform(0.0, 90.0))
    to_map = rotation(0.0, 0.0, yaw)
    static = boxes.arrays()

    samples = [sweep(static, rotation(0.0, 0.0, heading), np.array(origin), rng)[0] for origin, heading in path]
    map_points, voxel = make_tile(np.concatenate(samples) @ to_map.T, rng)

    every = Boxes()
    every.low, every.high = boxes.low + dynamic.low, boxes.high + dynamic.high
    body, origin = sensor
    hits, local = sweep(every.arrays(), body, origin, rng)
    low, high = dynamic.arrays() if dynamic.low else (np.zeros((0, 3)), np.zeros((0, 3)))
    slack = 4 * RANGE_NOISE_MM
    on_dynamic = ((hits[:, None, :] >= low - slack) & (hits[:, None, :] <= high + slack)).all(axis=2).any(axis=1)

    scan_points = np.floor(local + 0.5)
    if np.abs(scan_points).max() > 32767 or np.abs(map_points).max() > 32767:
        raise ValueError("scene does not fit 16-bit coordinates")
    pose = (to_map @ body, to_map @ origin)
    return Scene(name, seed, map_points, scan_points.astype(np.int16), pose, voxel, on_dynamic,
                 np.degrees(yaw))


def shell(boxes, x0, x1, y0, y1, height, thickness=300.0):
    boxes.add(x0 - thickness, x1 + thickness, y0 - thickness, y1 + thickness, -thickness, 0)
    boxes.add(x0 - thickness, x1 + thickness, y0 - thickness, y1 + thickness, height, height + thickness)
    boxes.add(x0 - thickness, x0, y0, y1, 0, height)
    boxes.add(x1, x1 + thickness, y0, y1, 0, height)


def wall(boxes, x0, x1, face, outward, height, openings, recess=150.0, thickness=300.0):
    """Wall along x with its face at y = face; each opening (x, width, top) becomes a door niche."""
    back = face + outward * thickness
    cursor = x0
    for centre, width, top in sorted(openings):
        left, right = centre - width / 2, centre + width / 2
        boxes.add(cursor, left, face, back, 0, height)
        boxes.add(left, right, face, back, top, height)
        boxes.add(left, right, face + outward * recess, back, 0, top)
        cursor = right
    boxes.add(cursor, x1, face, back, 0, height)


def person(boxes, rng, x_range, y_range, sensor):
    """A standing person, kept at least 1.5 m from the sensor."""
    while True:
        x, y = rng.uniform(*x_range), rng.uniform(*y_range)
        if np.hypot(x - sensor[1][0], y - sensor[1][1]) > 1500:
            break
    boxes.add(x - 250, x + 250, y - 150, y + 150, 0, 1750)


def corridor(seed):
    rng = np.random.default_rng([seed, 1])
    length, width, height = 14000.0, 2400.0, 2800.0
    x0, x1, y0, y1 = -length / 2, length / 2, -width / 2, width / 2
    boxes = Boxes()
    shell(boxes, x0, x1, y0, y1, height)

    # walls with door niches
    for face, outward in ((y0, -1.0), (y1, 1.0)):
        doors = []
        x = x0 + rng.uniform(1500, 3000)
        while x < x1 - 1500:
            doors.append((x, 900.0 + 100 * rng.integers(0, 4), 2100.0))
            x += rng.uniform(3000, 6000)
        wall(boxes, x0, x1, face, outward, height, doors)

    # pilasters, ceiling duct and lamps
    for x in np.arange(x0 + 4000, x1 - 1000, 5000.0):
        boxes.add(x - 200, x + 200, y0, y0 + 120, 0, height)
        boxes.add(x - 200, x + 200, y1 - 120, y1, 0, height)
    boxes.add(x0, x1, y1 - 500, y1 - 200, height - 300, height)
    for x in np.arange(x0 + 1500, x1, 3000.0):
        boxes.add(x - 600, x + 600, -150, 150, height - 80, height)

    # clutter against the walls
    for _ in range(10):
        x = rng.uniform(x0 + 500, x1 - 1500)
        side = rng.integers(0, 2)
        depth, long, tall = rng.uniform(300, 600), rng.uniform(400, 1500), rng.uniform(400, 1900)
        y = y0 + depth if side == 0 else y1 - depth
        boxes.add(x, x + long, y0 if side == 0 else y1, y, 0, tall)

    path = [((x, rng.uniform(-200, 200), 1000.0), rng.uniform(-0.1, 0.1)) for x in np.arange(x0 + 800, x1 - 700, 1000.0)]
    sensor = sensor_pose(rng, (x0 + 3000, x1 - 3000), (-300, 300), 1000.0)
    dynamic = Boxes()
    for _ in range(2):
        person(dynamic, rng, (x0 + 1000, x1 - 1000), (y0 + 500, y1 - 500), sensor)
    return build_scene("corridor", seed, boxes, dynamic, path, sensor, rng)


def warehouse(seed):
    rng = np.random.default_rng([seed, 2])
    bays, bay = 4, 2700.0
    aisle, depth, rack_height, height = 3200.0, 1100.0, 6000.0, 8000.0
    length = bays * bay
    x0, x1 = -length / 2, length / 2
    y_wall = aisle / 2 + depth + 300
    boxes = Boxes()
    shell(boxes, x0 - 1500, x1 + 1500, -y_wall, y_wall, height)
    boxes.add(x0 - 1500, x1 + 1500, -y_wall - 300, -y_wall, 0, height)
    boxes.add(x0 - 1500, x1 + 1500, y_wall, y_wall + 300, 0, height)

    levels = (1500.0, 3000.0, 4500.0)
    for side in (-1.0, 1.0):
        front, back = side * aisle / 2, side * (aisle / 2 + depth)

        # uprights
        for x in x0 + bay * np.arange(bays + 1):
            for y in (front, back):
                boxes.add(x - 45, x + 45, y - 45 * side, y + 45 * side, 0, rack_height)

        for bay_index in range(bays):
            left, right = x0 + bay_index * bay + 45, x0 + (bay_index + 1) * bay - 45

            # beams and decks
            for z in levels:
                boxes.add(left, right, front, front + 50 * side, z - 120, z)
                boxes.add(left, right, back - 50 * side, back, z - 120, z)
                boxes.add(left, right, front, back, z, z + 30)

            # pallet loads, two positions a level
            for z in (0.0,) + tuple(z + 30 for z in levels):
                for slot in range(2):
                    if rng.random() < 0.35:
                        continue
                    start = left + 100 + slot * (right - left) / 2
                    wide = rng.uniform(900, 1200)
                    tall = rng.uniform(600, 1300)
                    set_back = rng.uniform(50, 200)
                    boxes.add(start, start + wide, front + side * set_back, back - side * 50, z, z + 150)
                    boxes.add(start, start + wide, front + side * set_back, back - side * 50, z + 150, z + tall)

    path = [((x, rng.uniform(-300, 300), 1000.0), rng.uniform(-0.1, 0.1)) for x in np.arange(x0 - 800, x1 + 800, 1000.0)]
    sensor = sensor_pose(rng, (x0 + 2000, x1 - 2000), (-500, 500), 1000.0)
    dynamic = Boxes()
    person(dynamic, rng, (x0 + 1000, x1 - 1000), (-800, 800), sensor)
    return build_scene("warehouse", seed, boxes, dynamic, path, sensor, rng)


def sensor_pose(rng, x_range, y_range, height):
    body = rotation(np.radians(rng.uniform(-1, 1)), np.radians(rng.uniform(-1, 1)), rng.uniform(-np.pi, np.pi))
    origin = np.array([rng.uniform(*x_range), rng.uniform(*y_range), height + rng.uniform(-50, 50)])
    return body, origin


SCENES = {"corridor": corridor, "warehouse": warehouse}
