# Supply pins of the cells added since the grid was built
global_connect
