8000823954e66e78c0da92ffba3c5a6423d3d2842a7b615233832f6ec556bd5e  build/reference/final/sector_cache.def
