from .arith import ModelError, barrett_mu, is_prime, multiply_add, reduction_steps
from .basis import Q_WORDS, WORDS, Basis, scale_and_round, validate
from .image import CHAIN_WORDS, TILE_CFG_WORDS, TILES, build_image, decode_image, tile_configs
from .stack import TileStack
