# The mouth blockage and a strip along the west edge of hits1, where the ingress's write data climbs past
# the hit store's corner and the global route with A's pins overflows by a track.
set place_soft_blockages {{1290.0 440.0 1467.0 500.0} {1440.0 500.0 1467.0 560.0}}
