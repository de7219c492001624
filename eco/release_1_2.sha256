70983a0f96b2f285e0de2ce176555a751dabb0ac9d22d87dca3e510711de5dd2  build/rpb/final/rpb_top.def
