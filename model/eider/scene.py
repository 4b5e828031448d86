"""Synthetic scenes: target maps, scanner poses and camera images."""

import math
import random

from . import stereo

PIXEL_MAX = 1023


# Camera geometry

class Camera:
    """Pinhole stereo pair described by the calibration registers."""

    def __init__(self, cfg):
        self.cfg = dict(cfg)
        self.focal = float(1 << 24) / cfg["cal_kf"]
        self.center_x = cfg["cal_cx"] / 256.0
        self.center_y = cfg["cal_cy"] / 256.0
        self.focal_baseline = float(cfg["cal_fb"])

    def project(self, point):
        """Ideal left and right centroids of a camera-frame point, in pixels."""
        cx_left, cy_left, cx_right, _ = stereo.project(point, self.cfg)
        return cx_left / 256.0, cy_left / 256.0, cx_right / 256.0

    def back_project(self, x_left, y, disparity):
        """Camera-frame point seen at column x_left, line y with a disparity."""
        depth = self.focal_baseline / disparity
        return ((x_left - self.center_x) * depth / self.focal,
                (y - self.center_y) * depth / self.focal,
                depth)


# Poses

def rotation(angles):
    """Rotation matrix Rz * Ry * Rx of three angles in radians."""
    ax, ay, az = angles
    cx, sx = math.cos(ax), math.sin(ax)
    cy, sy = math.cos(ay), math.sin(ay)
    cz, sz = math.cos(az), math.sin(az)
    return [
        [cz * cy, cz * sy * sx - sz * cx, cz * sy * cx + sz * sx],
        [sz * cy, sz * sy * sx + cz * cx, sz * sy * cx - cz * sx],
        [-sy, cy * sx, cy * cx],
    ]


class Pose:
    """Scanner pose: a camera-frame point p lies at q = R p + t in the map."""

    def __init__(self, angles=(0.0, 0.0, 0.0), translation=(0.0, 0.0, 0.0)):
        self.matrix = rotation(angles)
        self.translation = list(translation)

    def to_map(self, point):
        return tuple(sum(self.matrix[row][col] * point[col] for col in range(3))
                     + self.translation[row] for row in range(3))

    def to_camera(self, point):
        shifted = [point[row] - self.translation[row] for row in range(3)]
        return tuple(sum(self.matrix[row][col] * shifted[row] for row in range(3))
                     for col in range(3))

    def registers(self):
        """The pose in the block's formats (Q2.16 rotation, t in 1/16 step)."""
        rotation_words = [int(round(self.matrix[row][col] * 65536))
                          for row in range(3) for col in range(3)]
        translation_words = [int(round(value * 16)) for value in self.translation]
        return rotation_words, translation_words


# Target layouts in image space

class Placement:
    """A target as seen in the left image: column, line and disparity."""

    __slots__ = ("x", "y", "disparity")

    def __init__(self, x, y, disparity):
        self.x = x
        self.y = y
        self.disparity = disparity


def conflicts(first, second, separation, row_band, window):
    """True when two placements would touch or give ambiguous candidates."""
    dy = abs(first.y - second.y)
    if dy < separation:
        if abs(first.x - second.x) < separation:
            return True
        if abs((first.x - first.disparity) - (second.x - second.disparity)) < separation:
            return True
    if dy <= row_band + 1.0:
        low, high = window
        for left, right in ((first, second), (second, first)):
            if low - 1.0 <= left.x - (right.x - right.disparity) <= high + 1.0:
                return True
    return False


def scatter(rng, count, x_range, y_range, disparity_range, separation=9.0,
            row_band=2.0, window=None, tries=20000):
    """Random placements that keep every pair of blobs apart and unambiguous."""
    if window is None:
        window = disparity_range
    placed = []
    for _ in range(tries):
        if len(placed) == count:
            break
        candidate = Placement(rng.uniform(*x_range), rng.uniform(*y_range),
                              rng.uniform(*disparity_range))
        if candidate.x - candidate.disparity < x_range[0] - disparity_range[1]:
            continue
        if all(not conflicts(candidate, other, separation, row_band, window)
               for other in placed):
            placed.append(candidate)
    return placed


def points_from_placements(camera, placements):
    return [camera.back_project(p.x, p.y, p.disparity) for p in placements]


# Images

class Image:
    """One camera image as rows of 10-bit pixel values."""

    def __init__(self, width, height, rng, background=40.0, noise=5.0):
        self.width = width
        self.height = height
        self.rng = rng
        self.noise = noise
        self.light = [[background] * width for _ in range(height)]
        self.fixed = {}

    def add_blob(self, cx, cy, peak, sigma):
        reach = int(math.ceil(3.5 * sigma))
        for y in range(max(0, int(cy) - reach), min(self.height, int(cy) + reach + 2)):
            row = self.light[y]
            for x in range(max(0, int(cx) - reach), min(self.width, int(cx) + reach + 2)):
                distance = (x - cx) ** 2 + (y - cy) ** 2
                row[x] += peak * math.exp(-distance / (2.0 * sigma * sigma))

    def add_box(self, x0, y0, x1, y1, value):
        for y in range(max(0, y0), min(self.height, y1 + 1)):
            for x in range(max(0, x0), min(self.width, x1 + 1)):
                self.fixed[(x, y)] = value

    def set_pixel(self, x, y, value):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.fixed[(x, y)] = value

    def rows(self):
        gauss = self.rng.gauss
        out = []
        for y in range(self.height):
            row = []
            for x, light in enumerate(self.light[y]):
                value = int(round(light + gauss(0.0, self.noise)))
                row.append(min(PIXEL_MAX, max(0, value)))
            out.append(row)
        for (x, y), value in self.fixed.items():
            out[y][x] = value
        return out


class Frame:
    """Both camera images of one frame and the feed timing around them.

    left_delay holds the left feed back by that many clk_isp cycles before
    line 0, so that it trails the right feed through the frame. cut_line is a
    last line sent without tlast, which the next start of frame cuts.
    """

    def __init__(self, left, right, line_gap, frame_gap):
        self.left = left
        self.right = right
        self.line_gap = line_gap
        self.frame_gap = frame_gap
        self.gaps = {}
        self.marks = {}
        self.left_delay = 0
        self.cut_line = None

    @property
    def width(self):
        return len(self.left[0]) if self.left else 0

    @property
    def height(self):
        return len(self.left)


def feed_gaps(width):
    """Line blanking of about 10% of a line, and a frame gap of two lines."""
    beats = width // 4
    line_gap = max(4, (beats + 5) // 10)
    return line_gap, 2 * (beats + line_gap)


class Renderer:
    """Renders camera-frame points as blobs into both images of a frame."""

    def __init__(self, camera, rng, peak=(650.0, 900.0), sigma=(1.0, 1.25),
                 background=40.0, noise=5.0):
        self.camera = camera
        self.rng = rng
        self.peak = peak
        self.sigma = sigma
        self.background = background
        self.noise = noise

    def images(self, width, height):
        return (Image(width, height, self.rng, self.background, self.noise),
                Image(width, height, self.rng, self.background, self.noise))

    def draw_point(self, left, right, point):
        x_left, y, x_right = self.camera.project(point)
        peak = self.rng.uniform(*self.peak)
        sigma = self.rng.uniform(*self.sigma)
        left.add_blob(x_left, y, peak, sigma)
        right.add_blob(x_right, y, peak * self.rng.uniform(0.95, 1.05), sigma)

    def draw_pair(self, left, right, x_left, y, disparity):
        peak = self.rng.uniform(*self.peak)
        sigma = self.rng.uniform(*self.sigma)
        left.add_blob(x_left, y, peak, sigma)
        right.add_blob(x_left - disparity, y, peak, sigma)

    def frame(self, width, height, points=(), pairs=(), decorate=None):
        left, right = self.images(width, height)
        for point in points:
            self.draw_point(left, right, point)
        for x_left, y, disparity in pairs:
            self.draw_pair(left, right, x_left, y, disparity)
        if decorate is not None:
            decorate(left, right)
        line_gap, frame_gap = feed_gaps(width)
        return Frame(left.rows(), right.rows(), line_gap, frame_gap)


def hot_pixels(rng, image, count, values=(600, 1023)):
    for _ in range(count):
        image.set_pixel(rng.randrange(image.width), rng.randrange(image.height),
                        rng.randint(*values))


def view(pose, map_points):
    """Camera-frame coordinates of map points seen from a pose."""
    return [pose.to_camera(point) for point in map_points]


def seeded(name):
    """A random generator seeded from a run name, the same on every machine."""
    seed = 0
    for char in name:
        seed = (seed * 131 + ord(char)) & 0xFFFFFFFF
    return random.Random(seed)
