/* ============================================================================
 * direction_error.c : worst CORDIC direction error over every vector
 * ============================================================================ */

/* Build, check against the model and run:
 *   gcc -O2 -fopenmp -o /tmp/direction_error model/direction_error.c -lm
 *   python3 model/direction_error.py /tmp/direction_error
 *   OMP_NUM_THREADS=4 /tmp/direction_error
 * With an argument it reads "dx dy" lines and prints "dx dy ux uy".
 */

#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>

#define STEPS 15
#define GAIN  0x26DD
#define LIMIT 65535
#define BANDS 7

static const double band_high[BANDS] = {4, 16, 64, 256, 1024, 4096, 5793};

static int64_t atan_table[STEPS];
static int64_t rotate_x[65536];
static int64_t rotate_y[65536];

static void direction(int64_t dx, int64_t dy, int64_t *ux, int64_t *uy)
{
    int64_t sign = dx < 0 ? -1 : 1;
    int64_t x = 16 * sign * dx, y = 16 * sign * dy, z = 0;

    if (dx == 0 && dy == 0) {
        *ux = 0x4000;
        *uy = 0;
        return;
    }
    for (int i = 0; i < STEPS; i++) {
        int64_t xs = x >> i, ys = y >> i;
        if (y >= 0) {
            x += ys; y -= xs; z += atan_table[i];
        } else {
            x -= ys; y += xs; z -= atan_table[i];
        }
    }
    *ux = (sign * rotate_x[z & 0xFFFF] * GAIN) >> 20;
    *uy = (sign * rotate_y[z & 0xFFFF] * GAIN) >> 20;
}

int main(int argc, char **argv)
{
    double worst[BANDS] = {0}, far[BANDS] = {0};
    long   count[BANDS] = {0};
    int    worst_dx[BANDS] = {0}, worst_dy[BANDS] = {0};

    for (int i = 0; i < STEPS; i++)
        atan_table[i] = (int64_t)floor(atan(ldexp(1.0, -i)) * 16384 + 0.5);

    /* Rotation depends only on the residual angle, a 16-bit value */
    for (int angle = -32768; angle < 32768; angle++) {
        int64_t x = 1 << 20, y = 0, z = angle;
        for (int i = 0; i < STEPS; i++) {
            int64_t xs = x >> i, ys = y >> i;
            if (z > 0) {
                x -= ys; y += xs; z -= atan_table[i];
            } else {
                x += ys; y -= xs; z += atan_table[i];
            }
        }
        rotate_x[angle & 0xFFFF] = x;
        rotate_y[angle & 0xFFFF] = y;
    }

    if (argc > 1) {
        long dx, dy;
        (void)argv;
        while (scanf("%ld %ld", &dx, &dy) == 2) {
            int64_t ux, uy;
            direction(dx, dy, &ux, &uy);
            printf("%ld %ld %ld %ld\n", dx, dy, (long)ux, (long)uy);
        }
        return 0;
    }

    #pragma omp parallel
    {
        double local_worst[BANDS] = {0}, local_far[BANDS] = {0};
        long   local_count[BANDS] = {0};
        int    local_dx[BANDS] = {0}, local_dy[BANDS] = {0};

        #pragma omp for schedule(dynamic, 64)
        for (int dx = -LIMIT; dx <= LIMIT; dx++) {
            for (int dy = -LIMIT; dy <= LIMIT; dy++) {
                int64_t ux, uy;
                double norm, error, length;
                int band = 0;

                if (dx == 0 && dy == 0)
                    continue;
                direction(dx, dy, &ux, &uy);
                norm   = hypot(dx, dy);
                error  = hypot(ux / 16384.0 - dx / norm, uy / 16384.0 - dy / norm);
                length = norm / 16;
                while (band < BANDS - 1 && length > band_high[band])
                    band++;
                local_count[band]++;
                if (error > local_worst[band]) {
                    local_worst[band] = error;
                    local_dx[band] = dx;
                    local_dy[band] = dy;
                }
                if (error * length > local_far[band])
                    local_far[band] = error * length;
            }
        }

        #pragma omp critical
        for (int band = 0; band < BANDS; band++) {
            count[band] += local_count[band];
            if (local_worst[band] > worst[band]) {
                worst[band] = local_worst[band];
                worst_dx[band] = local_dx[band];
                worst_dy[band] = local_dy[band];
            }
            if (local_far[band] > far[band])
                far[band] = local_far[band];
        }
    }

    printf("%-6s %-6s %12s %10s %8s %8s %10s\n", "low", "high", "vectors", "direction", "dx", "dy", "distance");
    for (int band = 0; band < BANDS; band++)
        printf("%-6g %-6g %12ld %10.3e %8d %8d %10.4f\n", band ? band_high[band - 1] : 0.0, band_high[band],
               count[band], worst[band], worst_dx[band], worst_dy[band], far[band]);
    return 0;
}
