30db0b1f4876fe59b9c4329d93324c2a05cea026d0abacbaa63ddf4d9848edd4  build/final/sector_cache.def
