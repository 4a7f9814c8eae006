import math

WEIGHT_TABLE = [int(math.floor(4096 / (1 + 2 ** (-d / 4)) + 0.5)) for d in range(-31, 32)]
