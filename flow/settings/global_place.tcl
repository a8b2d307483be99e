set place_density 0.62
