# spares that the router found shut in: none in release 1.3.1's build
