# cells added by repair and legalisation join the supply nets
global_connect
