# Supply pins of the cells that the resize step added
global_connect
