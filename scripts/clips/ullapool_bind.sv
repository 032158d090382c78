// Clip probes of the two-lane block ullapool.
`ULLAPOOL_CLIP_LANE(ullapool, 0)
`ULLAPOOL_CLIP_LANE(ullapool, 1)
