# cells added by repair and buffering come without supply connections
global_connect
