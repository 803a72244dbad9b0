# Layout picture

# Draw the block with the viewer's default layers
read_db $::env(RDR_ODB)
save_image -resolution $::env(RDR_RESOLUTION) $::env(RDR_IMAGE)
